# ============================================================================
# Makefile  Synthesis, layout stages, views and checks of twfd
# ============================================================================

BUILD    ?= build/twfd
SIGNOFF  := signoff/twfd.toml
THREADS  ?= 4
OPENROAD ?= openroad
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

include tools/tools.mk

export THREADS
export BUILD_DIR := $(BUILD)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Make targets of the project's own sign-off scripts, run by make signoff
# after the sign-off command
SIGNOFF_CHECKS :=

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

.PHONY: synth floorplan scan grid place cts route final gds views report picture \
  check-floorplan check-layout early signoff ci FORCE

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

$(BUILD)/final.hash: $(BUILD)/routed.odb flow/final.tcl $(LAYOUT_COMMON) FORCE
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

# Timing models are written one corner a session: with both corners
# loaded, the fast model would take the slow clock-to-output.
VIEWS := $(BUILD)/views

views: $(BUILD)/final/twfd.gds $(VIEWS)/twfd_slow.lib $(VIEWS)/twfd_fast.lib
	cp $(BUILD)/final/twfd.gds $(BUILD)/final/twfd.v $(VIEWS)/

$(VIEWS)/twfd_%.lib: $(BUILD)/final/twfd.def flow/views.tcl $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(PNR) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 || (tail -20 $(VIEWS)/views_$*.log; exit 1)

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

$(BUILD)/final.png: $(BUILD)/final/twfd.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/final_picture.log 2>&1

# ============================================================================
# Checks
# ============================================================================

CHECK = $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The last run must fail: it moves one macro out of its row.
check-floorplan: $(BUILD)/placed.odb
	CHECK_DEF=$(BUILD)/floorplan.def CHECK_STAGE=floorplan $(CHECK) > $(BUILD)/check_floorplan.log 2>&1 \
	  || (grep -v '^PASS' $(BUILD)/check_floorplan.log | grep -v '^\[INFO'; exit 1)
	CHECK_DEF=$(BUILD)/placed.def CHECK_STAGE=placed $(CHECK) > $(BUILD)/check_placed.log 2>&1 \
	  || (grep -v '^PASS' $(BUILD)/check_placed.log | grep -v '^\[INFO'; exit 1)
	grep -h 'check_floorplan:' $(BUILD)/check_floorplan.log $(BUILD)/check_placed.log
	if CHECK_DEF=$(BUILD)/floorplan.def CHECK_STAGE=floorplan CHECK_EDIT=tests/cases/moved_macro.tcl \
	  $(CHECK) > $(BUILD)/check_moved.log 2>&1; then echo "check_floorplan passed a moved macro"; exit 1; fi
	grep '^FAIL' $(BUILD)/check_moved.log

# Routed layout against its own checks and the pending list
check-layout: $(BUILD)/final/twfd.def
	python3 flow/check_layout.py $(BUILD)/reports signoff/pending

early: $(BUILD)/placed.odb
	signoff run $(SIGNOFF) --early $(BUILD)/placed.def

# Rebuilds what changed from the synthesized netlist to the GDS, then runs
# the whole sign-off and the project's own scripts.
signoff: $(BUILD)/final/twfd.gds
	status=0; signoff run $(SIGNOFF) || status=1; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) -k $(SIGNOFF_CHECKS) || status=1;) \
	exit $$status

ci:
	signoff run $(SIGNOFF) --only lock,design,bench
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) final
	$(MAKE) check-layout
	cat $(BUILD)/stage_times.txt

FORCE:
