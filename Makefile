include flow/config.mk

DESIGN ?= design.json
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

FLOW_DIR = flow
OUT_DIR ?= build/flow
LOG_DIR = $(OUT_DIR)/logs
SDC_FILES = $(wildcard constraints/*.sdc constraints/*.tcl)
TOOLS = $(OUT_DIR)/tools.txt

export TOP DESIGN_FILES LANES THREADS FLOW_DIR OUT_DIR PLATFORM_DIR ABC_PERIOD_PS
export TECH_LEF STDCELL_LEF SRAM_LEFS SLOW_STDCELL_LIB FAST_STDCELL_LIB SLOW_SRAM_LIBS FAST_SRAM_LIBS
export DONT_USE_CELLS SYNTH_DONT_USE_CELLS SITE CORE_UTILIZATION OUTLINE_ASPECT CORE_MARGIN
export MACRO_HALO PIN_EDGE_CHANNEL EDGE_BAND_WIDTH PLACE_DENSITY PLACE_TIMING_DRIVEN SETUP_MARGIN REPAIR_TNS REPAIR_PASSES
export PINS_WEST PINS_EAST PINS_NORTH CLOCK_PIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan pdn place check check-bad early layout ci clean-flow function four-state four-state-bad reset-release reset-release-bad
.DELETE_ON_ERROR:
FORCE:
all: place

# STAMPS
# A stage runs again when the content of its inputs changes, never for a date: the checkout is
# laid anew each session while build/ persists. Each stamp holds one hash of the stage's inputs
# and is rewritten only when that hash differs.
define stamp
$(OUT_DIR)/$(1).sha: FORCE $(TOOLS) $(filter %.sha,$(2)) | $(LOG_DIR)
	@( cat $$(sort $(2)); printf '%s\n' $(3) ) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(LOG_DIR):
	mkdir -p $@

$(TOOLS): FORCE | $(LOG_DIR)
	@( yosys -V; openroad -version ) > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call stamp,1_synth,$(DESIGN) $(DESIGN_FILES) flow/synth.tcl flow/abc_delay.script $(TOOLS),$(TOP) $(LANES) $(ABC_PERIOD_PS) $(SYNTH_DONT_USE_CELLS) $(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)))
$(eval $(call stamp,2_floorplan,$(OUT_DIR)/1_synth.sha flow/config.mk flow/setup.tcl flow/floorplan.tcl $(SDC_FILES)))
$(eval $(call stamp,3_pdn,$(OUT_DIR)/2_floorplan.sha flow/config.mk flow/setup.tcl flow/pdn.tcl))
$(eval $(call stamp,4_place,$(OUT_DIR)/3_pdn.sha flow/config.mk flow/setup.tcl flow/place.tcl $(SDC_FILES),$(THREADS)))

# STAGES
synth: $(OUT_DIR)/1_synth.v
$(OUT_DIR)/1_synth.v: $(OUT_DIR)/1_synth.sha
	@echo "synth: $(words $(DESIGN_FILES)) files, LANES=$(LANES)"
	@for f in $(DESIGN_FILES); do test -f $$f || { echo "missing $$f"; exit 1; }; done
	( time yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl ) 2> $(LOG_DIR)/1_synth.time
	@grep -E "cells$$|Chip area" $(OUT_DIR)/1_synth_stat_nobuf.rpt | sed 's/^/without buffers: /'
	@tail -3 $(LOG_DIR)/1_synth.time

floorplan: $(OUT_DIR)/2_floorplan.odb
$(OUT_DIR)/2_floorplan.odb: $(OUT_DIR)/2_floorplan.sha $(OUT_DIR)/1_synth.v
	( time $(OPENROAD) -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl ) 2> $(LOG_DIR)/2_floorplan.time
	@cat $(OUT_DIR)/2_floorplan.rpt

pdn: $(OUT_DIR)/3_pdn.odb
$(OUT_DIR)/3_pdn.odb: $(OUT_DIR)/3_pdn.sha $(OUT_DIR)/2_floorplan.odb
	( time $(OPENROAD) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl ) 2> $(LOG_DIR)/3_pdn.time
	@cat $(OUT_DIR)/3_pdn.rpt

place: $(OUT_DIR)/4_place.odb
$(OUT_DIR)/4_place.odb: $(OUT_DIR)/4_place.sha $(OUT_DIR)/3_pdn.odb
	( time $(OPENROAD) -log $(LOG_DIR)/4_place.log flow/place.tcl ) 2> $(LOG_DIR)/4_place.time
	@cat $(OUT_DIR)/4_place.rpt

# CHECKS
check: $(OUT_DIR)/4_place.odb
	CHECK_DB=$(OUT_DIR)/4_place.odb CHECK_SETTINGS=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

# The check must be seen to fail: these settings put the cancelled samples on the west edge, so
# the check must miss on those pins and exit non-zero.
check-bad: $(OUT_DIR)/4_place.odb
	@CHECK_DB=$(OUT_DIR)/4_place.odb CHECK_SETTINGS="flow/config.mk tests/cases/canc_on_west_edge.mk" \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "MISS pin canc_.* not west" $(LOG_DIR)/check_bad.log; \
	then echo "check-bad: the check failed on the misplaced pins, as it must"; \
	else cat $(LOG_DIR)/check_bad.log; echo "check-bad: the check did not fail on the bad settings"; exit 1; fi

# Early sign-off holds the constraints to the limits on the placed database.
early: $(OUT_DIR)/4_place.odb
	signoff run signoff/canastero_ec.toml --early $(OUT_DIR)/4_place.odb

# PICTURE
# The README's picture of the placed design. The file must stay under 300 KB. Below about 560
# pixels across, the viewer leaves the standard cells out.
layout: $(OUT_DIR)/4_place.odb scripts/layout_image.tcl
	IMAGE_DB=$(OUT_DIR)/4_place.odb IMAGE_FILE=doc/layout.png IMAGE_WIDTH=570 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/layout_image.tcl
	@size=$$(stat -c %s doc/layout.png); echo "doc/layout.png: $$size bytes"; test $$size -lt 300000

# FUNCTION
# The bench, coverage and mutants are judged by the sign-off command alone, each in its own folder.
function:
	signoff run signoff/canastero_ec.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j $(THREADS)

four-state:
	bash scripts/four_state.sh

# Left without reset, the block's control outputs must be unknown and the check must fail.
four-state-bad:
	@if bash scripts/four_state.sh +skip_reset > build/four_state_bad.log 2>&1; \
	then cat build/four_state_bad.log; echo "four-state-bad: the check passed without reset"; exit 1; \
	elif grep -q "^FOUR-STATE FAIL" build/four_state_bad.log; \
	then echo "four-state-bad: the check failed without reset, as it must"; \
	else cat build/four_state_bad.log; echo "four-state-bad: the run did not reach its check"; exit 1; fi

# Every flop's reset must come from a synchronizer's distribution stage; the damaged copy must fail.
reset-release: $(OUT_DIR)/4_place.odb
	RESET_DB=$(OUT_DIR)/4_place.odb $(OPENROAD) scripts/check_reset_release.tcl

reset-release-bad: $(OUT_DIR)/4_place.odb
	@RESET_DB=$(OUT_DIR)/4_place.odb RESET_BAD_DB=$(OUT_DIR)/reset_bad.odb \
	    $(OPENROAD) tests/cases/reset_from_data_flop.tcl > $(LOG_DIR)/reset_bad.log 2>&1
	@RESET_DB=$(OUT_DIR)/reset_bad.odb $(OPENROAD) scripts/check_reset_release.tcl >> $(LOG_DIR)/reset_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "RESET RELEASE FAIL" $(LOG_DIR)/reset_bad.log; \
	then echo "reset-release-bad: the check failed on the damaged copy, as it must"; \
	else cat $(LOG_DIR)/reset_bad.log; echo "reset-release-bad: the check did not fail"; exit 1; fi

ci: function four-state four-state-bad place check check-bad reset-release reset-release-bad early

clean-flow:
	rm -rf $(OUT_DIR)
