# ============================================================================
# tools.mk  Tool commands for synthesis, layout and checks
# ============================================================================

# Synthesis: tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS
SYNTH = gatesyn tools/synth.tcl

# Layout: one flow script, which exits at its end. The hooks hold the
# settings and checks that plain OpenROAD commands do not cover.
PNR       = laypnr -exit
PNR_HOOKS = tools/pnr_hooks.tcl
export PNR_HOOKS

# Simulation and equivalence
SIM   = poppy
EQUIV = eqcheck

# Verilator build of a check bench: the top, --Mdir, -o and the files follow
VERILATE = poppy verilate --binary --timing --assert --timescale 1ns/1ps -j 4

# Equivalence: tools/equiv.sh NETLIST STAGES RTL_LIST WORK [THREADS]
EQUIV_CHECK = tools/equiv.sh
