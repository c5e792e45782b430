# ============================================================================
# Makefile  Synthesis, layout stages and checks of twfd
# ============================================================================

BUILD    := build/twfd
SIGNOFF  := signoff/twfd.toml
THREADS  ?= 4
OPENROAD ?= openroad
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

include tools/tools.mk

export THREADS
export BUILD_DIR := $(BUILD)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A stage runs again when the content of its inputs changes. Each stage has
# a stamp holding the hash of its inputs, rewritten only when that changes.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan scan grid place report picture check-floorplan early ci FORCE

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
	  $(PLATFORM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	  $(PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
	cat $(BUILD)/synth/units.rpt

# ============================================================================
# Layout stages
# ============================================================================

floorplan: $(BUILD)/floorplan.odb
scan:      $(BUILD)/scan.odb
grid:      $(BUILD)/grid.odb
place:     $(BUILD)/placed.odb report picture

$(BUILD)/floorplan.hash: $(BUILD)/synth/twfd.v flow/setup.tcl flow/floorplan.tcl constraints/twfd.sdc FORCE
	$(stamp)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(PNR) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)
	cat $(BUILD)/floorplan.txt

$(BUILD)/scan.hash: $(BUILD)/floorplan.odb flow/setup.tcl flow/scan.tcl FORCE
	$(stamp)

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(PNR) flow/scan.tcl > $(BUILD)/scan.log 2>&1 || (tail -20 $(BUILD)/scan.log; exit 1)

$(BUILD)/grid.hash: $(BUILD)/scan.odb flow/setup.tcl flow/pdn.tcl FORCE
	$(stamp)

$(BUILD)/grid.odb: $(BUILD)/grid.hash
	$(PNR) flow/pdn.tcl > $(BUILD)/grid.log 2>&1 || (tail -20 $(BUILD)/grid.log; exit 1)

$(BUILD)/placed.hash: $(BUILD)/grid.odb flow/setup.tcl flow/place.tcl constraints/twfd.sdc FORCE
	$(stamp)

$(BUILD)/placed.odb: $(BUILD)/placed.hash
	$(PNR) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)
	cat $(BUILD)/chains.txt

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

early: $(BUILD)/placed.odb
	signoff run $(SIGNOFF) --early $(BUILD)/placed.def

ci:
	signoff run $(SIGNOFF) --only lock,design,bench
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

FORCE:
