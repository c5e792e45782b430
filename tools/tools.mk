# ============================================================================
# tools.mk  Tool commands for synthesis, layout and checks
# ============================================================================

# Synthesis: tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS
SYNTH = gatesyn tools/synth.tcl

# Layout: one flow script, which exits at its end
PNR = laypnr -exit

# Simulation and equivalence
SIM   = poppy
EQUIV = eqcheck
