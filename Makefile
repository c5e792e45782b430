# ============================================================================
# Makefile  Synthesis, layout stages, views and checks of twfd
# ============================================================================

BUILD    ?= build/twfd
SIGNOFF  := signoff/twfd.toml
THREADS  := 8
OPENROAD ?= openroad
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

include tools/tools.mk

export THREADS
export BUILD_DIR := $(BUILD)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

LAYOUT     ?= $(BUILD)
FINAL_FROM ?= eco
export FINAL_FROM

# Make targets of the project's own sign-off scripts, run by make signoff
# after the sign-off command. The level-band and power-ratio checks run
# after them, and a miss of theirs passes only while signoff/pending lists
# it.
SIGNOFF_CHECKS := check-floorplan check-utilization check-scan check-four-state check-lockstep check-bist-stuck \
  check-clock-tree check-tm2 equiv-placed equiv-final

# A stage runs again when the content of its inputs changes. Each stage has
# a stamp holding the hash of its inputs, rewritten only when that changes.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Layout step with its wall time and peak memory appended to stage_times.txt
define layout_step
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "$(1) %e s %M kB" \
	  $(PNR) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1).log; exit 1)
endef

.PHONY: synth floorplan scan grid place cts route eco final gds views report picture \
  check-floorplan check-level-bands check-layout early signoff ci equiv equiv-placed equiv-final \
  check-utilization check-scan check-four-state check-lockstep check-bist-stuck check-clock-tree check-tm2 check-power \
  FORCE

# ============================================================================
# Synthesis
# ============================================================================

synth: $(BUILD)/synth/twfd.v

$(BUILD)/synth.hash: design.json $(RTL) tools/synth.tcl constraints/twfd.sdc FORCE
	$(stamp)

$(BUILD)/synth/twfd.v: $(BUILD)/synth.hash
	@mkdir -p $(@D)
	printf '%s\n' $(RTL) > $(BUILD)/synth/rtl.f
	$(SYNTH) $(BUILD)/synth/rtl.f constraints/twfd.sdc $(BUILD)/synth $(THREADS) > $(BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	python3 scripts/cell_units.py $@ $(BUILD)/synth/units.rpt \
	  $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(SRAM_KIT)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	  $(SRAM_KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
	cat $(BUILD)/synth/units.rpt

# ============================================================================
# Layout stages
# ============================================================================

LAYOUT_COMMON := flow/setup.tcl constraints/twfd.sdc $(PNR_HOOKS)

floorplan: $(BUILD)/floorplan.odb
scan:      $(BUILD)/scan.odb
grid:      $(BUILD)/grid.odb
place:     $(BUILD)/placed.odb report picture
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/routed.odb
eco:       $(BUILD)/eco.odb
final:     $(BUILD)/final/twfd.def
gds:       $(BUILD)/final/twfd.gds

$(BUILD)/floorplan.hash: $(BUILD)/synth/twfd.v flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call layout_step,floorplan)
	cat $(BUILD)/floorplan.txt

$(BUILD)/scan.hash: $(BUILD)/floorplan.odb flow/scan.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(call layout_step,scan)

$(BUILD)/grid.hash: $(BUILD)/scan.odb flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(BUILD)/grid.odb: $(BUILD)/grid.hash
	$(call layout_step,pdn)

$(BUILD)/placed.hash: $(BUILD)/grid.odb flow/place.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(BUILD)/placed.odb: $(BUILD)/placed.hash
	$(call layout_step,place)
	cat $(BUILD)/chains.txt

$(BUILD)/cts.hash: $(BUILD)/placed.odb flow/cts.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call layout_step,cts)
	cat $(BUILD)/reports/cts_summary.txt

$(BUILD)/routed.hash: $(BUILD)/cts.odb flow/route.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(BUILD)/routed.odb: $(BUILD)/routed.hash
	$(call layout_step,route)
	cat $(BUILD)/reports/repaired_summary.txt

$(BUILD)/eco.hash: $(BUILD)/routed.odb flow/eco.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(BUILD)/eco.odb: $(BUILD)/eco.hash
	$(call layout_step,eco)
	cat $(BUILD)/reports/eco_summary.txt

$(BUILD)/final.hash: $(BUILD)/$(FINAL_FROM).odb flow/final.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(BUILD)/final/twfd.def: $(BUILD)/final.hash
	$(call layout_step,final)
	cat $(BUILD)/reports/final_checks.txt $(BUILD)/reports/final_summary.txt

$(BUILD)/final/twfd.gds: $(BUILD)/final/twfd.def flow/gds.py
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "gds %e s %M kB" \
	  python3 flow/gds.py $< $@ > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)

# ============================================================================
# Views
# ============================================================================

# Each corner's model and constraints come from a session of their own, as
# sign-off times one corner at a time, so that each port budget takes its
# reference register at that corner alone. The slow session also writes the
# abstract and the netlist.
VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow fast
VIEW_MODES   := func shift bist
VIEW_FILES   := $(VIEWS)/twfd.gds $(VIEWS)/twfd.lef $(VIEWS)/twfd.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/twfd_$(corner).lib $(VIEWS)/twfd_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/twfd_$(mode)_$(corner).sdc))
VIEW_SCRIPTS := flow/views.tcl scripts/views_slack.tcl scripts/views_sdc.py scripts/views_spef.py \
  scripts/views_abstract.py

views: $(VIEWS)/twfd.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/twfd_$(corner).lib)
	python3 scripts/views_lef.py $(VIEWS)/twfd.lef $(VIEWS)/twfd.v --table $(VIEWS)/pins.rst
	ls -l $(VIEW_FILES)

$(VIEWS)/twfd.gds: $(BUILD)/final/twfd.gds
	@mkdir -p $(@D)
	cp $< $@

# The model is copied out last, so that a failed step leaves no view behind.
$(VIEWS)/twfd_%.lib: $(BUILD)/final/twfd.def $(VIEW_SCRIPTS) $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS)/staging
	VIEW_CORNER=$* $(PNR) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 || (tail -20 $(VIEWS)/views_$*.log; exit 1)
	for mode in $(VIEW_MODES); do \
	  python3 scripts/views_sdc.py $(VIEWS)/staging/twfd_$${mode}_$*.sdc $(VIEWS)/staging/arrivals_$${mode}_$*.txt \
	    $$mode $* $(VIEWS)/twfd_$${mode}_$*.sdc || exit 1; \
	done
	python3 scripts/views_spef.py $(VIEWS)/staging/renames_$*.txt $(BUILD)/final/twfd_$*.spef $(VIEWS)/twfd_$*.spef
	cp $(VIEWS)/staging/twfd_$*.lib $@

# Read-back of the views, each corner in fresh sessions. The netlist comes
# from the slow session.
$(VIEWS)/staging/readback_%.txt: $(VIEWS)/twfd_%.lib $(VIEWS)/twfd_slow.lib scripts/views_readback.tcl scripts/views_slack.tcl
	VIEW_CORNER=$* $(PNR) scripts/views_readback.tcl > $(VIEWS)/staging/readback_$*.log 2>&1 \
	  || (tail -20 $(VIEWS)/staging/readback_$*.log; exit 1)

$(VIEWS)/staging/ports_block_%.txt: $(VIEWS)/twfd_%.lib $(VIEWS)/twfd_slow.lib scripts/views_ports.tcl scripts/views_slack.tcl
	VIEW_CORNER=$* PORTS_SIDE=block PORTS_OUT=$@ $(PNR) scripts/views_ports.tcl > $(@:.txt=.log) 2>&1 \
	  || (tail -20 $(@:.txt=.log); exit 1)

$(VIEWS)/staging/ports_model_%.txt: $(VIEWS)/twfd_%.lib $(VIEWS)/twfd_slow.lib scripts/views_ports.tcl scripts/views_slack.tcl
	VIEW_CORNER=$* PORTS_SIDE=model PORTS_LIB=$< PORTS_OUT=$@ $(PNR) scripts/views_ports.tcl > $(@:.txt=.log) 2>&1 \
	  || (tail -20 $(@:.txt=.log); exit 1)

# The last run must fail: the fast model's setup arc at s_in_valid is
# moved 0.2 ns late.
.PHONY: check-views
check-views: views $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/staging/readback_$(corner).txt \
  $(VIEWS)/staging/ports_block_$(corner).txt $(VIEWS)/staging/ports_model_$(corner).txt)
	python3 scripts/views_compare.py --work $(VIEWS)/staging --out $(VIEWS)/readback.rst --corners $(VIEW_CORNERS)
	python3 tests/cases/views_shifted_arc.py $(VIEWS)/twfd_fast.lib $(VIEWS)/staging/shifted_fast.lib
	VIEW_CORNER=fast PORTS_SIDE=model PORTS_LIB=$(VIEWS)/staging/shifted_fast.lib \
	  PORTS_OUT=$(VIEWS)/staging/ports_shifted_fast.txt $(PNR) scripts/views_ports.tcl > $(VIEWS)/staging/ports_shifted_fast.log 2>&1
	if python3 scripts/views_compare.py --ports $(VIEWS)/staging/ports_block_fast.txt $(VIEWS)/staging/ports_shifted_fast.txt \
	  > $(VIEWS)/staging/shifted.log; then echo "check-views passed a shifted setup arc"; exit 1; fi
	grep '^FAIL.* s_in_valid setup' $(VIEWS)/staging/shifted.log

# The views against an earlier release's, read from OLD_VIEWS: abstract,
# Liberty arcs, constraints and netlist
OLD_VIEWS ?= release_1_3_views
.PHONY: views-compare
views-compare: views
	python3 scripts/views_release_compare.py $(OLD_VIEWS) $(VIEWS) --out $(VIEWS)/release_compare.rst

# ============================================================================
# Reports
# ============================================================================

report: $(BUILD)/reports/placed_summary.txt

$(BUILD)/reports/placed_summary.txt: $(BUILD)/placed.odb flow/report.tcl
	$(PNR) flow/report.tcl > $(BUILD)/report.log 2>&1 || (tail -20 $(BUILD)/report.log; exit 1)
	cat $(BUILD)/reports/placed_slack.txt $@

picture: $(BUILD)/floorplan.png $(BUILD)/grid.png $(BUILD)/placed.png

$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/$*_picture.log 2>&1

# The final layout with the cells named by PICTURE_MARKS marked in red,
# by default the look-back write places and their clock gates
PICTURE_MARKS ?= 'u_detection.u_lookback.slot*' 'u_detection.u_lookback.g_slot*'

$(BUILD)/final_marked.png: $(BUILD)/final/twfd.def flow/picture.tcl scripts/picture_mark.py
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/final_die.png QT_QPA_PLATFORM=offscreen \
	  PICTURE_AREA="$$(awk '/^DIEAREA/ {print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit}' $<)" \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/final_marked_picture.log 2>&1
	python3 scripts/picture_mark.py $(BUILD)/final_die.png $@ $< --added $(PICTURE_MARKS)

$(BUILD)/final.png: $(BUILD)/final/twfd.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/final_picture.log 2>&1

# ============================================================================
# Checks
# ============================================================================

CHECK = $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The last run must fail: it moves one macro out of its row.
check-floorplan: $(LAYOUT)/placed.odb
	CHECK_DEF=$(LAYOUT)/floorplan.def CHECK_STAGE=floorplan $(CHECK) > $(BUILD)/check_floorplan.log 2>&1 \
	  || (grep -v '^PASS' $(BUILD)/check_floorplan.log | grep -v '^\[INFO'; exit 1)
	CHECK_DEF=$(LAYOUT)/placed.def CHECK_STAGE=placed $(CHECK) > $(BUILD)/check_placed.log 2>&1 \
	  || (grep -v '^PASS' $(BUILD)/check_placed.log | grep -v '^\[INFO'; exit 1)
	grep -h 'check_floorplan:' $(BUILD)/check_floorplan.log $(BUILD)/check_placed.log
	if CHECK_DEF=$(LAYOUT)/floorplan.def CHECK_STAGE=floorplan CHECK_EDIT=tests/cases/moved_macro.tcl \
	  $(CHECK) > $(BUILD)/check_moved.log 2>&1; then echo "check_floorplan passed a moved macro"; exit 1; fi
	grep '^FAIL' $(BUILD)/check_moved.log

# Filter levels in their bands, judged on the placed layout. The last run
# must fail: it moves a level 5 register into band S2.
check-level-bands: $(LAYOUT)/placed.odb
	CHECK_DEF=$(LAYOUT)/placed.def CHECK_STAGE=placed CHECK_LEVELS=1 $(CHECK) > $(BUILD)/check_levels.log 2>&1; \
	  status=$$?; grep 'level_.*_band' $(BUILD)/check_levels.log; \
	  if CHECK_DEF=$(LAYOUT)/placed.def CHECK_STAGE=placed CHECK_LEVELS=1 CHECK_EDIT=tests/cases/level_cell_moved.tcl \
	  $(CHECK) > $(BUILD)/check_level_moved.log 2>&1; then echo "check_floorplan passed a level 5 cell in band S2"; exit 1; fi; \
	  grep '^FAIL  level_5_band' $(BUILD)/check_level_moved.log; exit $$status

# Routed layout against its own checks and the pending list. The last runs
# must fail: a report of one unconstrained endpoint, and one
# with a warning line that the script can't read.
check-layout: $(BUILD)/final/twfd.def
	python3 flow/check_layout.py $(BUILD)/reports signoff/pending
	for case in layout_one_unconstrained layout_unread_warning; do \
	  if python3 flow/check_layout.py tests/cases/$$case signoff/pending > $(BUILD)/check_$$case.log; \
	    then echo "layout check passed $$case"; exit 1; fi; \
	done
	grep '^FAIL unconstrained_endpoints 1$$' $(BUILD)/check_layout_one_unconstrained.log
	grep '^FAIL unread line' $(BUILD)/check_layout_unread_warning.log

early: $(LAYOUT)/placed.odb
	signoff run $(SIGNOFF) --early $(LAYOUT)/placed.def --out build/signoff/early

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_THREADS ?= 8
EQUIV_BUDGET  ?= 1100

equiv:        $(BUILD)/equiv/synth.pass
equiv-placed: $(BUILD)/equiv/placed.pass
equiv-final:  $(BUILD)/equiv/final.pass

$(BUILD)/equiv/synth.pass: $(BUILD)/synth/twfd.v
	EQUIV_BUDGET=$(EQUIV_BUDGET) $(EQUIV_CHECK) $< $(BUILD)/synth/stages $(BUILD)/synth/rtl.f $(BUILD)/equiv/synth $(EQUIV_THREADS)
	touch $@

$(BUILD)/equiv/placed.v: $(BUILD)/placed.odb
	@mkdir -p $(@D)
	NETLIST_DEF=$(BUILD)/placed.def NETLIST_OUT=$@ $(OPENROAD) -no_splash -exit scripts/write_netlist.tcl \
	  > $(BUILD)/equiv/placed_netlist.log 2>&1 || (tail -5 $(BUILD)/equiv/placed_netlist.log; exit 1)

$(BUILD)/equiv/placed.pass: $(BUILD)/equiv/placed.v $(BUILD)/synth/twfd.v
	EQUIV_BUDGET=$(EQUIV_BUDGET) $(EQUIV_CHECK) $< $(BUILD)/synth/stages $(BUILD)/synth/rtl.f $(BUILD)/equiv/placed $(EQUIV_THREADS)
	touch $@

# The tree's copies of each clock gate are folded back into the gate, so
# that every gate of the RTL has one partner (scripts/write_netlist.tcl).
# A copy's enable must be the gate's, by structure or by a SAT proof on the
# netlist before the fold (scripts/prove_gate_pairs.py). The first run must
# fail: one copy's enable is taken from a register.
FOLD_NETLIST = NETLIST_FOLD_GATES=1 NETLIST_DEF=$(BUILD)/final/twfd.def $(OPENROAD) -no_splash -exit scripts/write_netlist.tcl
PLAIN_NETLIST = NETLIST_DEF=$(BUILD)/final/twfd.def $(OPENROAD) -no_splash -exit scripts/write_netlist.tcl

$(BUILD)/equiv/final.v: $(BUILD)/final/twfd.def scripts/write_netlist.tcl scripts/prove_gate_pairs.py
	@mkdir -p $(@D)
	NETLIST_EDIT=tests/cases/gate_copy_rewired.tcl NETLIST_PAIRS=$(@D)/rewired_pairs.txt NETLIST_OUT=$(@D)/rewired.v \
	  $(FOLD_NETLIST) > $(@D)/rewired.log 2>&1 || (tail -5 $(@D)/rewired.log; exit 1)
	NETLIST_EDIT=tests/cases/gate_copy_rewired.tcl NETLIST_OUT=$(@D)/rewired_unfolded.v \
	  $(PLAIN_NETLIST) > $(@D)/rewired_unfolded.log 2>&1 || (tail -5 $(@D)/rewired_unfolded.log; exit 1)
	if python3 scripts/prove_gate_pairs.py $(@D)/rewired_unfolded.v $(@D)/rewired_pairs.txt $(@D)/rewired_proof \
	  > $(@D)/rewired_proof.log 2>&1; then echo "netlist fold passed a gate copy with another enable"; exit 1; fi
	grep 'prove_gate_pairs: FAIL .* GATE' $(@D)/rewired_proof.log
	rm $(@D)/rewired.v $(@D)/rewired_unfolded.v
	NETLIST_PAIRS=$(@D)/final_pairs.txt NETLIST_OUT=$@.new $(FOLD_NETLIST) > $(@D)/final_netlist.log 2>&1 \
	  || (tail -5 $(@D)/final_netlist.log; exit 1)
	NETLIST_OUT=$(@D)/final_unfolded.v $(PLAIN_NETLIST) > $(@D)/final_unfolded.log 2>&1 \
	  || (tail -5 $(@D)/final_unfolded.log; exit 1)
	python3 scripts/prove_gate_pairs.py $(@D)/final_unfolded.v $(@D)/final_pairs.txt $(@D)/final_proof
	mv $@.new $@

$(BUILD)/equiv/final.pass: $(BUILD)/equiv/final.v $(BUILD)/synth/twfd.v
	EQUIV_BUDGET=$(EQUIV_BUDGET) $(EQUIV_CHECK) $< $(BUILD)/synth/stages $(BUILD)/synth/rtl.f $(BUILD)/equiv/final $(EQUIV_THREADS)
	touch $@

# ============================================================================
# Own sign-off scripts
# ============================================================================

CHECKS          := $(BUILD)/checks
LAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
SCAN_DEF        ?= $(BUILD)/final/twfd.def
TM2_LAYOUT      ?= $(BUILD)/final/twfd.gds
CLOCK_DEF       ?= $(BUILD)/final/twfd.def
CLOCK_SPEF      ?= $(BUILD)/final/twfd.spef
UTIL_DEF        ?= $(LAYOUT)/floorplan.def
POWER_VIRUS     ?= build/signoff/power-virus/report.json
POWER_SUSTAINED ?= build/signoff/power-workload/report.json

# On the RTL, the synthesized and the final routed netlist. The last run
# must fail: bist_done loses its reset.
check-four-state: $(BUILD)/synth/twfd.v $(BUILD)/final/twfd.def
	@mkdir -p $(CHECKS)/four_state
	printf '%s\n' $(RTL) tests/four_state/twfd_four_state_tb.sv > $(CHECKS)/four_state/rtl.f
	tools/sim.sh twfd_four_state_tb $(CHECKS)/four_state/rtl.f $(CHECKS)/four_state/rtl.log
	printf '%s\n' $(BUILD)/synth/twfd.v tests/four_state/twfd_four_state_tb.sv > $(CHECKS)/four_state/netlist.f
	tools/sim.sh twfd_four_state_tb $(CHECKS)/four_state/netlist.f $(CHECKS)/four_state/netlist.log
	printf '%s\n' $(BUILD)/final/twfd.v tests/four_state/twfd_four_state_tb.sv > $(CHECKS)/four_state/final.f
	tools/sim.sh twfd_four_state_tb $(CHECKS)/four_state/final.f $(CHECKS)/four_state/final.log
	patch -s -o "$$(realpath $(CHECKS)/four_state)/twfd_bist.sv" rtl/twfd_bist.sv tests/cases/four_state_no_reset.patch
	printf '%s\n' $(patsubst rtl/twfd_bist.sv,$(CHECKS)/four_state/twfd_bist.sv,$(RTL)) \
	  tests/four_state/twfd_four_state_tb.sv > $(CHECKS)/four_state/no_reset.f
	if tools/sim.sh twfd_four_state_tb $(CHECKS)/four_state/no_reset.f $(CHECKS)/four_state/no_reset.log \
	  > /dev/null 2>&1; then echo "four-state check passed an unreset bist_done"; exit 1; fi
	grep 'FOUR_STATE unknown bist_done' $(CHECKS)/four_state/no_reset.log

# The release 1.1 level-1 line and configuration block run beside the new
# ones on random input streams, one seed a run. The last runs must fail: a
# history bit, a write data bit and a tap cycle's channel of the new copies
# are forced.
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6
LOCKSTEP       := $(CHECKS)/lockstep
check-lockstep:
	@mkdir -p $(LOCKSTEP)
	$(VERILATE) --top-module twfd_lockstep_tb --Mdir $(LOCKSTEP)/obj -o lockstep $(RTL) tests/lockstep/*.sv \
	  > $(LOCKSTEP)/build.log 2>&1 || (tail -20 $(LOCKSTEP)/build.log; exit 1)
	for seed in $(LOCKSTEP_SEEDS); do \
	  $(LOCKSTEP)/obj/lockstep +seed=$$seed > $(LOCKSTEP)/seed_$$seed.log 2>&1; status=$$?; \
	  grep -h '^LOCKSTEP' $(LOCKSTEP)/seed_$$seed.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^LOCKSTEP PASS' $(LOCKSTEP)/seed_$$seed.log; then exit 1; fi; \
	done
	awk '/^LOCKSTEP PASS/ {runs++; for (i = 5; i < NF; i += 2) total[$$i] += $$(i + 1)} END {printf \
	  "check-lockstep: PASS %d seeds, %d tokens, %d resets, %d tap cycles differing after reset (in %d resets), %d config words (%d stalled)\n", \
	  runs, total["tokens"], total["resets"], total["reset_differences"], total["in_resets"], total["config_words"], total["stalled"]}' \
	  $(foreach seed,$(LOCKSTEP_SEEDS),$(LOCKSTEP)/seed_$(seed).log)
	if $(LOCKSTEP)/obj/lockstep +seed=1 +steps=6000 +fault=history > $(LOCKSTEP)/fault_history.log 2>&1; \
	  then echo "lockstep check passed a flipped history bit"; exit 1; fi
	grep '^LOCKSTEP FAIL .* taps [1-9]' $(LOCKSTEP)/fault_history.log
	if $(LOCKSTEP)/obj/lockstep +seed=1 +steps=6000 +fault=config > $(LOCKSTEP)/fault_config.log 2>&1; \
	  then echo "lockstep check passed a write data bit held at zero"; exit 1; fi
	grep '^LOCKSTEP FAIL .* config [1-9]' $(LOCKSTEP)/fault_config.log
	if $(LOCKSTEP)/obj/lockstep +seed=1 +steps=6000 +fault=gate > $(LOCKSTEP)/fault_gate.log 2>&1; \
	  then echo "lockstep check passed a shift through another channel's gate"; exit 1; fi
	grep '^LOCKSTEP FAIL .* gates [1-9]' $(LOCKSTEP)/fault_gate.log

# The memory test through the ports, with one data output bit of one macro
# held, on the RTL and on the final routed netlist. Every run prints the
# result of each of the 16 macros. The last run must fail: it expects
# macro 5 to fail while nothing is held.
STUCK = tools/sim.sh twfd_bist_stuck_tb
check-bist-stuck: $(BUILD)/final/twfd.def
	@mkdir -p $(CHECKS)/bist_stuck
	printf '%s\n' $(RTL) tests/bist_stuck/twfd_bist_stuck_tb.sv > $(CHECKS)/bist_stuck/rtl.f
	printf '%s\n' $(BUILD)/final/twfd.v tests/bist_stuck/twfd_bist_stuck_tb.sv > $(CHECKS)/bist_stuck/final.f
	$(STUCK) $(CHECKS)/bist_stuck/rtl.f $(CHECKS)/bist_stuck/rtl_none.log
	$(STUCK) $(CHECKS)/bist_stuck/rtl.f $(CHECKS)/bist_stuck/rtl_stuck5.log +stuck_macro=5
	$(STUCK) $(CHECKS)/bist_stuck/rtl.f $(CHECKS)/bist_stuck/rtl_stuck14.log +stuck_macro=14
	$(STUCK) $(CHECKS)/bist_stuck/final.f $(CHECKS)/bist_stuck/final_none.log +define+NETLIST
	$(STUCK) $(CHECKS)/bist_stuck/final.f $(CHECKS)/bist_stuck/final_stuck5.log +stuck_macro=5 +define+NETLIST
	grep -h 'BIST_STUCK' $(CHECKS)/bist_stuck/final_none.log $(CHECKS)/bist_stuck/final_stuck5.log
	if $(STUCK) $(CHECKS)/bist_stuck/rtl.f $(CHECKS)/bist_stuck/bad.log +expect_macro=5 > /dev/null 2>&1; \
	  then echo "stuck-bit check passed a missing fault"; exit 1; fi
	grep 'BIST_STUCK FAIL' $(CHECKS)/bist_stuck/bad.log

# The last run must fail: chain 5 is opened, in the placed netlist, where
# the edit finds the chain by its stitched net names.
check-scan: $(SCAN_DEF) $(LAYOUT)/placed.odb
	@mkdir -p $(CHECKS)/scan
	NETLIST_DEF=$(SCAN_DEF) NETLIST_OUT=$(CHECKS)/scan/twfd.v \
	  $(OPENROAD) -no_splash -exit scripts/write_netlist.tcl > $(CHECKS)/scan/netlist.log 2>&1 \
	  || (tail -5 $(CHECKS)/scan/netlist.log; exit 1)
	python3 scripts/scan_shift.py $(CHECKS)/scan/twfd.v $(CHECKS)/scan
	NETLIST_DEF=$(LAYOUT)/placed.def NETLIST_OUT=$(CHECKS)/scan/broken.v NETLIST_EDIT=tests/cases/scan_broken_chain.tcl \
	  $(OPENROAD) -no_splash -exit scripts/write_netlist.tcl > $(CHECKS)/scan/broken_netlist.log 2>&1 \
	  || (tail -5 $(CHECKS)/scan/broken_netlist.log; exit 1)
	if python3 scripts/scan_shift.py $(CHECKS)/scan/broken.v $(CHECKS)/scan/broken \
	  > $(CHECKS)/scan/broken.log 2>&1; then echo "scan check passed a broken chain"; exit 1; fi
	grep 'FAIL chain 5' $(CHECKS)/scan/broken.log

# The last run must fail with both faults of the test layout.
check-tm2: $(TM2_LAYOUT)
	@mkdir -p $(CHECKS)
	$(LAYOUT_PYTHON) scripts/check_tm2_spacing.py $(TM2_LAYOUT)
	if $(LAYOUT_PYTHON) scripts/check_tm2_spacing.py tests/cases/tm2_close_lines.gds \
	  > $(CHECKS)/tm2_case.log 2>&1; then echo "TM2 check passed lines 4 um apart"; exit 1; fi
	test "$$(grep -c '^  TM2.bR' $(CHECKS)/tm2_case.log)" -eq 2 || (cat $(CHECKS)/tm2_case.log; exit 1)
	grep '^  TM2.bR' $(CHECKS)/tm2_case.log

# Each mode in turn at both corners, with limits at the slow one. The last
# run must fail: one macro clock is behind four delay cells.
check-clock-tree: $(CLOCK_DEF)
	@mkdir -p $(CHECKS)
	status=0; for corner in slow fast; do for mode in func shift bist; do \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF:.spef=_$$corner.spef) \
	    $(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_$${mode}_$$corner.log 2>&1 \
	    || status=1; \
	  grep -v '^\[' $(CHECKS)/clock_tree_$${mode}_$$corner.log; done; done; exit $$status
	if CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF:.spef=_slow.spef) CLOCK_EDIT=tests/cases/clock_tree_slow_leaf.tcl \
	  $(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl > $(CHECKS)/clock_slow_leaf.log 2>&1; \
	  then echo "clock tree check passed a slow macro clock"; exit 1; fi
	grep '^FAIL  clk_core' $(CHECKS)/clock_slow_leaf.log

# The starting utilization is judged on the floorplan, before scan and
# repair. The last run must fail: spare buffers raise it to 65%.
check-utilization: $(UTIL_DEF)
	@mkdir -p $(CHECKS)
	UTIL_DEF=$(UTIL_DEF) $(OPENROAD) -no_splash -exit scripts/check_utilization.tcl \
	  > $(CHECKS)/utilization.log 2>&1; status=$$?; grep -v '^\[' $(CHECKS)/utilization.log; exit $$status
	if UTIL_DEF=$(LAYOUT)/floorplan.def UTIL_EDIT=tests/cases/utilization_spares.tcl \
	  $(OPENROAD) -no_splash -exit scripts/check_utilization.tcl > $(CHECKS)/utilization_spares.log 2>&1; \
	  then echo "utilization check passed 65%"; exit 1; fi
	grep 'check_utilization: FAIL' $(CHECKS)/utilization_spares.log

# Cell power of the virus and the sustained workload, each from a power run
# of the sign-off command on the final layout. The last run must fail: the
# case draws 1.2 times the sustained power.
check-power: $(BUILD)/final/twfd.gds
	signoff run $(SIGNOFF) --only power -D workload=virus --out build/signoff/power-virus || true
	signoff run $(SIGNOFF) --only power -D workload=workload --out build/signoff/power-workload || true
	@mkdir -p $(BUILD)/checks
	python3 scripts/clock_idle_power.py $(BUILD)/final/twfd.v build/signoff/power-workload/activity/activity.tcl \
	  build/signoff/power-workload/power/instances.tsv --out $(BUILD)/checks/clock_idle_power.txt
	python3 scripts/power_ratio.py $(POWER_VIRUS) $(POWER_SUSTAINED)
	if python3 scripts/power_ratio.py tests/cases/power_low_virus.rpt tests/cases/power_sustained.rpt; \
	  then echo "power ratio check passed 1.2"; exit 1; fi

# Rebuilds what changed from the RTL to the GDS, then runs the whole
# sign-off and the project's own scripts.
signoff: $(BUILD)/synth/twfd.v $(BUILD)/final/twfd.gds
	status=0; signoff run $(SIGNOFF) --record || status=1; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) -k $(SIGNOFF_CHECKS) || status=1;) \
	$(MAKE) check-level-bands || ($(call PENDING,level_bands)) || status=1; \
	$(MAKE) check-power || ($(call PENDING,power_ratio)) || status=1; \
	exit $$status

# A miss of the project's own checks is allowed only while signoff/pending
# lists its key.
PENDING = grep -q '^$(1)[[:space:]]' signoff/pending && echo "$(1): pending"

ci:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) check-lockstep
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-level-bands || ($(call PENDING,level_bands))
	$(MAKE) final
	$(MAKE) check-layout
	$(MAKE) equiv-placed
	$(MAKE) equiv-final EQUIV_BUDGET=900
	cat $(BUILD)/stage_times.txt

FORCE:

# ============================================================================
# Power and IR report
# ============================================================================

POWER_RUN   ?= build/signoff/power-virus
POWER_LIMIT ?= 1.6
POWER_OUT   := $(BUILD)/power

# Cell power by group and the drop per rail of one power run, with a drop
# map per rail. The case runs must fail: a run without instances.tsv, a
# report without its ir check, and a VDD drop of 2.1%.
.PHONY: power-report
power-report:
	@mkdir -p $(POWER_OUT)/cases
	python3 scripts/power_groups.py $(POWER_RUN) --label $(notdir $(POWER_RUN)) \
	  --rst $(POWER_OUT)/groups.rst --json $(POWER_OUT)/groups.json
	python3 scripts/ir_map.py $(POWER_RUN) --label $(notdir $(POWER_RUN)) --limit-pct $(POWER_LIMIT) \
	  --out $(POWER_OUT) --rst $(POWER_OUT)/ir.rst --json $(POWER_OUT)/ir.json
	if python3 scripts/power_groups.py tests/cases/power_run_no_table > $(POWER_OUT)/cases/no_table.log; \
	  then echo "power groups passed a run without instances.tsv"; exit 1; fi
	grep '^power_groups: FAIL .*instances.tsv' $(POWER_OUT)/cases/no_table.log
	if python3 scripts/ir_map.py tests/cases/power_run_no_table --out $(POWER_OUT)/cases \
	  > $(POWER_OUT)/cases/no_ir.log; then echo "IR map passed a report without its ir check"; exit 1; fi
	grep '^ir_map: FAIL .*no ir check' $(POWER_OUT)/cases/no_ir.log
	if python3 scripts/ir_map.py tests/cases/ir_run_high_drop --limit-pct 1.6 --out $(POWER_OUT)/cases \
	  > $(POWER_OUT)/cases/high_drop.log; then echo "IR map passed a 2.1% drop"; exit 1; fi
	grep '^ir_map: FAIL VDD drops' $(POWER_OUT)/cases/high_drop.log
