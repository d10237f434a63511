# Results repeat only at a fixed thread count, which is part of each stage's stamp, so every
# stage and check runs on 8 threads unless THREADS is given.
THREADS ?= 8

include flow/config.mk
include flow/route.mk
include flow/grt.mk
include flow/drt.mk
include flow/eco.mk

DESIGN ?= design.json
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

FLOW_DIR = flow
OUT_DIR ?= build/flow
LOG_DIR = $(OUT_DIR)/logs
SDC_FILES = $(wildcard constraints/*.sdc constraints/*.tcl)
TOOLS = $(OUT_DIR)/tools.txt

export RC_SCALE_SLOW RC_SCALE_FAST
export SYNTH_FLATTEN SYNTH_AREA_UNITS COMPACT_BLOCKS COMPACT_DENSITY TIE_FANOUT TIE_SPAN TIE_STRIP_ROWS
export TOP DESIGN_FILES LANES THREADS FLOW_DIR OUT_DIR PLATFORM_DIR ABC_PERIOD_PS
export TECH_LEF STDCELL_LEF SRAM_LEFS SLOW_STDCELL_LIB FAST_STDCELL_LIB SLOW_SRAM_LIBS FAST_SRAM_LIBS
export DONT_USE_CELLS SYNTH_DONT_USE_CELLS SITE CORE_UTILIZATION OUTLINE_ASPECT CORE_MARGIN
export MACRO_HALO PIN_EDGE_CHANNEL EDGE_BAND_WIDTH PLACE_DENSITY STRIP_ROWS STRIP_DENSITY PLACE_TIMING_DRIVEN SETUP_MARGIN REPAIR_TNS REPAIR_PASSES
export PINS_WEST PINS_EAST PINS_NORTH CLOCK_PIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export SKEW_SINKS SKEW_BUFFER STRAY_DISTANCE LEAF_DISTANCE SCAN_CHAINS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE TRUNK_RULE_LAYERS TRUNK_LAYERS TREE_SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT SRAM_HOLD_CELL SRAM_HOLD_PASSES
export REPAIR_DONT_USE ROUTING_ADJUSTMENT ECO_REPAIR ROUTING_ITERATIONS ANTENNA_DIODE ANTENNA_ITERATIONS ANTENNA_MARGIN FILL_CELLS ROUTE_END_ITERATION ECO_ROUNDS ECO_SETUP_MARGIN ECO_WEAK_STAGE ECO_WEAK_BUFFER GRT_SETUP_MARGIN ECO_SKEW_BUFFER ECO_SKEW_STAGES ECO_SKEW_RAISES ECO_SKEW_DETOUR ECO_SKEW_REACH ECO_SKEW_FANOUT ECO_SKEW_GAIN ECO_SKEW_SPREAD

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# Detailed routing takes most of the run and has the machine to itself, so it has its own count.
ROUTE_THREADS ?= 14

.PHONY: area-growth unit-size wire-check-bad views eco scan-end clock-tree clock-tree-bad sram-window-bad utilization utilization-bad feed-points scan-shift scan-shift-bad scan-check-bad signoff run-script global-place scan cts grt route final all synth floorplan pdn place check check-bad early layout ci clean-flow function four-state four-state-bad reset-release reset-release-bad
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

$(eval $(call stamp,1_synth,$(DESIGN) $(DESIGN_FILES) flow/synth.tcl flow/abc_delay.script flow/abc_area.script $(TOOLS),$(TOP) $(LANES) $(ABC_PERIOD_PS) $(SYNTH_FLATTEN) $(SYNTH_AREA_UNITS) $(SYNTH_DONT_USE_CELLS) $(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)))
$(eval $(call stamp,2_floorplan,$(OUT_DIR)/1_synth.sha flow/config.mk flow/setup.tcl flow/floorplan.tcl $(SDC_FILES)))
$(eval $(call stamp,3_pdn,$(OUT_DIR)/2_floorplan.sha flow/config.mk flow/setup.tcl flow/pdn.tcl))
$(eval $(call stamp,4_1_place,$(OUT_DIR)/3_pdn.sha flow/config.mk flow/setup.tcl flow/place.tcl $(SDC_FILES),$(THREADS)))
$(eval $(call stamp,4_place,$(OUT_DIR)/4_1_place.sha flow/config.mk flow/setup.tcl flow/resize.tcl $(SDC_FILES),$(THREADS)))
$(eval $(call stamp,5_scan,$(OUT_DIR)/4_place.sha flow/config.mk flow/route.mk flow/setup.tcl flow/scan.tcl $(SDC_FILES),$(THREADS)))
$(eval $(call stamp,6_cts,$(OUT_DIR)/5_scan.sha flow/config.mk flow/route.mk flow/setup.tcl flow/cts.tcl $(SDC_FILES),$(THREADS)))
$(eval $(call stamp,7_grt,$(OUT_DIR)/6_cts.sha flow/config.mk flow/route.mk flow/grt.mk flow/setup.tcl flow/grt_route.tcl flow/grt.tcl flow/sram_routing_view.py $(SRAM_LEFS) $(SDC_FILES),$(THREADS)))
$(eval $(call stamp,8_route,$(OUT_DIR)/7_grt.sha flow/config.mk flow/route.mk flow/grt.mk flow/drt.mk flow/setup.tcl flow/route.tcl $(SDC_FILES),$(ROUTE_THREADS)))
$(eval $(call stamp,8_1_eco,$(OUT_DIR)/8_route.sha flow/config.mk flow/route.mk flow/grt.mk flow/drt.mk flow/eco.mk flow/setup.tcl flow/eco.tcl flow/eco_skew.tcl $(SDC_FILES),$(ROUTE_THREADS)))
$(eval $(call stamp,8_2_scan_end,$(OUT_DIR)/8_1_eco.sha flow/config.mk flow/route.mk flow/grt.mk flow/drt.mk flow/setup.tcl flow/scan_end.tcl,$(ROUTE_THREADS)))
$(eval $(call stamp,9_final,$(OUT_DIR)/8_2_scan_end.sha flow/config.mk flow/route.mk flow/grt.mk flow/drt.mk flow/eco.mk flow/setup.tcl flow/final.tcl $(FLOW_HOME)/util/def2stream.py $(PLATFORM_DIR)/sg13g2.lyt))

# STAGES
synth: $(OUT_DIR)/1_synth.v
$(OUT_DIR)/1_synth.v: $(OUT_DIR)/1_synth.sha
	@echo "synth: $(words $(DESIGN_FILES)) files, LANES=$(LANES)"
	@for f in $(DESIGN_FILES); do test -f $$f || { echo "missing $$f"; exit 1; }; done
	( time yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl ) 2> $(LOG_DIR)/1_synth.time
	@grep -E "cells$$|Chip area" $(OUT_DIR)/1_synth_stat_nobuf.rpt | sed 's/^/without buffers: /'
	@tail -3 $(LOG_DIR)/1_synth.time

# Cells by unit. The synthesis runs again in a folder beside OUT_DIR, so the flow's netlist and its
# stamp are left alone.
SIZE_DIR = $(dir $(OUT_DIR))size
unit-size:
	mkdir -p $(SIZE_DIR)
	OUT_DIR=$(SIZE_DIR) yosys -q -l $(SIZE_DIR)/unit_size.log -c scripts/unit_size.tcl

floorplan: $(OUT_DIR)/2_floorplan.odb
$(OUT_DIR)/2_floorplan.odb: $(OUT_DIR)/2_floorplan.sha $(OUT_DIR)/1_synth.v
	( time $(OPENROAD) -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl ) 2> $(LOG_DIR)/2_floorplan.time
	@cat $(OUT_DIR)/2_floorplan.rpt

pdn: $(OUT_DIR)/3_pdn.odb
$(OUT_DIR)/3_pdn.odb: $(OUT_DIR)/3_pdn.sha $(OUT_DIR)/2_floorplan.odb
	( time $(OPENROAD) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl ) 2> $(LOG_DIR)/3_pdn.time
	@cat $(OUT_DIR)/3_pdn.rpt

global-place: $(OUT_DIR)/4_1_place.odb
$(OUT_DIR)/4_1_place.odb: $(OUT_DIR)/4_1_place.sha $(OUT_DIR)/3_pdn.odb
	( time $(OPENROAD) -log $(LOG_DIR)/4_1_place.log flow/place.tcl ) 2> $(LOG_DIR)/4_1_place.time
	@cat $(OUT_DIR)/4_1_place.rpt

place: $(OUT_DIR)/4_place.odb
$(OUT_DIR)/4_place.odb: $(OUT_DIR)/4_place.sha $(OUT_DIR)/4_1_place.odb
	( time $(OPENROAD) -log $(LOG_DIR)/4_place.log flow/resize.tcl ) 2> $(LOG_DIR)/4_place.time
	@cat $(OUT_DIR)/4_place.rpt

scan: $(OUT_DIR)/5_scan.odb
$(OUT_DIR)/5_scan.odb: $(OUT_DIR)/5_scan.sha $(OUT_DIR)/4_place.odb
	( time $(OPENROAD) -log $(LOG_DIR)/5_scan.log flow/scan.tcl ) 2> $(LOG_DIR)/5_scan.time
	@cat $(OUT_DIR)/5_scan.rpt

cts: $(OUT_DIR)/6_cts.odb
$(OUT_DIR)/6_cts.odb: $(OUT_DIR)/6_cts.sha $(OUT_DIR)/5_scan.odb
	( time $(OPENROAD) -log $(LOG_DIR)/6_cts.log flow/cts.tcl ) 2> $(LOG_DIR)/6_cts.time
	@cat $(OUT_DIR)/6_cts.rpt

# Global routing runs in two sessions: the first routes on the SRAMs' routing views, written here
# from the kit's abstracts, and reads no Liberty; the second times the routes.
grt: $(OUT_DIR)/7_grt.odb
$(OUT_DIR)/7_grt.odb: $(OUT_DIR)/7_grt.sha $(OUT_DIR)/6_cts.odb
	rm -rf $(OUT_DIR)/grt_views && mkdir -p $(OUT_DIR)/grt_views
	for lef in $(SRAM_LEFS); do python3 flow/sram_routing_view.py $$lef $(OUT_DIR)/grt_views/$$(basename $$lef .lef)_GRT.lef || exit 1; done
	( time $(OPENROAD) -log $(LOG_DIR)/7_1_grt_route.log flow/grt_route.tcl ) 2> $(LOG_DIR)/7_1_grt_route.time
	( time $(OPENROAD) -log $(LOG_DIR)/7_grt.log flow/grt.tcl ) 2> $(LOG_DIR)/7_grt.time
	@cat $(OUT_DIR)/7_grt.rpt

route: $(OUT_DIR)/8_route.odb
$(OUT_DIR)/8_route.odb: $(OUT_DIR)/8_route.sha $(OUT_DIR)/7_grt.odb
	( time openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(LOG_DIR)/8_route.log flow/route.tcl ) 2> $(LOG_DIR)/8_route.time
	@cat $(OUT_DIR)/8_route.rpt

# TIMING ECO
# Repair on the extracted parasitics of the routed design, then an incremental route.
eco: $(OUT_DIR)/8_1_eco.odb
# Each round is a session of its own and reads the parasitics that the round before it extracted.
# A round's reroute can also lose slack (at 1d35859 the third round went from -0.271 to -0.798 ns
# on one detoured net), so the round with the best clk_dsp setup slack on its own extraction
# becomes 8_1_eco, with its parasitics and reports.
ECO_FILES = .odb .spef _slow.spef _fast.spef .rpt _setup.rpt _hold_slow.rpt _hold_fast.rpt
$(OUT_DIR)/8_1_eco.odb: $(OUT_DIR)/8_1_eco.sha $(OUT_DIR)/8_route.odb
	@input=8_route; best=; best_slack=; for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    output=8_1_eco_$$round; \
	    echo "ECO round $$round: $$input to $$output"; \
	    ( time env ECO_INPUT=$$input ECO_OUTPUT=$$output openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit \
	        -log $(LOG_DIR)/$$output.log flow/eco.tcl ) 2> $(LOG_DIR)/$$output.time || exit 1; \
	    cat $(OUT_DIR)/$$output.rpt; input=$$output; \
	    slack=$$(sed -n 's/^clk_dsp   setup WNS \([-0-9.]*\) .*/\1/p' $(OUT_DIR)/$$output.rpt | tail -n 1); \
	    [ -n "$$slack" ] || { echo "ECO round $$round: no clk_dsp setup slack in $$output.rpt"; exit 1; }; \
	    if [ -z "$$best" ] || awk "BEGIN { exit !($$slack > $$best_slack) }"; then best=$$output; best_slack=$$slack; fi; \
	done; \
	echo "ECO rounds: $$best kept, clk_dsp setup $$best_slack ns"; \
	for suffix in $(ECO_FILES); do cp -f $(OUT_DIR)/$$best$$suffix $(OUT_DIR)/8_1_eco$$suffix.tmp || exit 1; done; \
	for suffix in $(ECO_FILES); do mv -f $(OUT_DIR)/8_1_eco$$suffix.tmp $(OUT_DIR)/8_1_eco$$suffix; done

# SCAN CHAIN ENDS
# A chain that ends on a synchronizer stage other than the last is reordered on the routed database.
scan-end: $(OUT_DIR)/8_2_scan_end.odb
$(OUT_DIR)/8_2_scan_end.odb: $(OUT_DIR)/8_2_scan_end.sha $(OUT_DIR)/8_1_eco.odb
	( time openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(LOG_DIR)/8_2_scan_end.log flow/scan_end.tcl ) 2> $(LOG_DIR)/8_2_scan_end.time
	@cat $(OUT_DIR)/8_2_scan_end.rpt

# FINAL
# The final database, DEF and netlist, and the GDS streamed by KLayout from the DEF with the
# kit's cell and SRAM layouts. The layer file names its LEFs from the DEF's folder.
SRAM_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
final: $(OUT_DIR)/9_final.gds
$(OUT_DIR)/9_final.odb: $(OUT_DIR)/9_final.sha $(OUT_DIR)/8_2_scan_end.odb
	( time $(OPENROAD) -log $(LOG_DIR)/9_final.log flow/final.tcl ) 2> $(LOG_DIR)/9_final.time
$(OUT_DIR)/9_final.gds: $(OUT_DIR)/9_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(OUT_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS) \
	    --reference-dir $(OUT_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	( time env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(OUT_DIR)/9_final.def -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" \
	    -rd seal_file="" -rd out_file=$(OUT_DIR)/9_final.tmp.gds -rd tech_file=$(OUT_DIR)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py ) > $(LOG_DIR)/9_gds.log 2>&1 || { tail -20 $(LOG_DIR)/9_gds.log; exit 1; }
	@if grep -q "ERROR" $(LOG_DIR)/9_gds.log; then grep ERROR $(LOG_DIR)/9_gds.log | head; rm -f $(OUT_DIR)/9_final.tmp.gds; exit 1; fi
	mv $(OUT_DIR)/9_final.tmp.gds $@
	@ls -l $@

# CHECKS
# Databases from the scan stage on carry stitched chains.
CHECK_STAGE ?= 4_1_place
CHECK_SETTINGS = flow/config.mk $(if $(filter 5_% 6_% 7_% 8_% 9_%,$(CHECK_STAGE)),flow/stitched.mk)
check: $(OUT_DIR)/$(CHECK_STAGE).odb
	CHECK_DB=$(OUT_DIR)/$(CHECK_STAGE).odb CHECK_SETTINGS="$(CHECK_SETTINGS)" $(OPENROAD) scripts/check_floorplan.tcl

# The check must be seen to fail: these settings put the cancelled samples on the west edge, so
# the check must miss on those pins and exit non-zero.
check-bad: $(OUT_DIR)/$(CHECK_STAGE).odb
	@CHECK_DB=$(OUT_DIR)/$(CHECK_STAGE).odb CHECK_SETTINGS="flow/config.mk tests/cases/canc_on_west_edge.mk" \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "MISS pin canc_.* not west" $(LOG_DIR)/check_bad.log; \
	then echo "check-bad: the check failed on the misplaced pins, as it must"; \
	else cat $(LOG_DIR)/check_bad.log; echo "check-bad: the check did not fail on the bad settings"; exit 1; fi

# On a routed database (CHECK_STAGE=9_final), a copy with one net's wire moved to TopMetal1: the
# check must miss on the wire above Metal5.
wire-check-bad: $(OUT_DIR)/$(CHECK_STAGE).odb
	@CHECK_DB=$(OUT_DIR)/$(CHECK_STAGE).odb CHECK_BAD_DB=$(OUT_DIR)/wire_bad.odb \
	    $(OPENROAD) tests/cases/wire_on_topmetal1.tcl > $(LOG_DIR)/wire_check_bad.log 2>&1
	@CHECK_DB=$(OUT_DIR)/wire_bad.odb CHECK_SETTINGS="$(CHECK_SETTINGS)" \
	    $(OPENROAD) scripts/check_floorplan.tcl >> $(LOG_DIR)/wire_check_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "MISS .*signal wire shapes or vias above" $(LOG_DIR)/wire_check_bad.log; \
	then echo "wire-check-bad: the check failed on the wire above Metal5, as it must"; \
	else cat $(LOG_DIR)/wire_check_bad.log; echo "wire-check-bad: the check did not fail"; exit 1; fi

# Early sign-off holds the constraints to the limits on the placed database.
early: $(OUT_DIR)/$(CHECK_STAGE).odb
	signoff run signoff/canastero_ec.toml --early $(OUT_DIR)/$(CHECK_STAGE).odb

# PICTURE
# The README's picture of the routed design. The file must stay under 300 KB. Below about 560
# pixels across, the viewer leaves the standard cells out.
LAYOUT_STAGE ?= 9_final
layout: $(OUT_DIR)/$(LAYOUT_STAGE).odb scripts/layout_image.tcl
	IMAGE_DB=$(OUT_DIR)/$(LAYOUT_STAGE).odb IMAGE_WIRES=$(if $(filter 8_% 9_%,$(LAYOUT_STAGE)),1,0) IMAGE_FILE=doc/layout.png IMAGE_WIDTH=570 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/layout_image.tcl
	@size=$$(stat -c %s doc/layout.png); echo "doc/layout.png: $$size bytes"; test $$size -lt 300000

# FUNCTION
# The bench, coverage and mutants are judged by the sign-off command alone, each in its own folder.
function:
	signoff run signoff/canastero_ec.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j $(THREADS)

four-state:
	bash scripts/four_state.sh

# The testbench's cancellation run on a copy of the top with four lanes, built in build/bench_lanes.
.PHONY: bench-lanes
bench-lanes:
	bash tests/bench_lanes.sh +test=cancel

# The ring answer words at short clk_dsp resets (RTL only, tb/ring_take_tb.sv), built in build/ring_take.
.PHONY: ring-take ring-take-bad
ring-take:
	bash tests/ring_take.sh

# The responder as it was before the hold-off after its reset (tests/cases): the bench must fail on
# answer words that change while the ring node's synchronized acknowledge is high.
RING_TAKE_BAD_DIR = build/ring_take_bad
ring-take-bad:
	@rm -rf $(RING_TAKE_BAD_DIR) && mkdir -p $(RING_TAKE_BAD_DIR) && cp -r rtl $(RING_TAKE_BAD_DIR)/rtl
	@patch -s -d $(RING_TAKE_BAD_DIR) -p1 < tests/cases/ring_answer_reload_after_reset.patch
	@if RING_TAKE_OUT=$(RING_TAKE_BAD_DIR)/run bash tests/ring_take.sh $(RING_TAKE_BAD_DIR)/rtl > $(RING_TAKE_BAD_DIR)/check.log 2>&1; \
	then tail -5 $(RING_TAKE_BAD_DIR)/check.log; echo "ring-take-bad: the bench passed on the old responder"; exit 1; \
	elif grep -q "changed to .* while the node's synchronized acknowledge is high" $(RING_TAKE_BAD_DIR)/run/run.log; \
	then grep -m 1 "^RING TAKE:" $(RING_TAKE_BAD_DIR)/run/run.log; echo "ring-take-bad: the bench failed on the old responder, as it must"; \
	else tail -20 $(RING_TAKE_BAD_DIR)/check.log; echo "ring-take-bad: the bench did not reach its check"; exit 1; fi

# Left without reset, the block's control outputs must be unknown and the check must fail.
four-state-bad:
	@if bash scripts/four_state.sh +skip_reset > build/four_state_bad.log 2>&1; \
	then cat build/four_state_bad.log; echo "four-state-bad: the check passed without reset"; exit 1; \
	elif grep -q "^FOUR-STATE FAIL" build/four_state_bad.log; \
	then echo "four-state-bad: the check failed without reset, as it must"; \
	else cat build/four_state_bad.log; echo "four-state-bad: the run did not reach its check"; exit 1; fi

# Every flop's functional reset must come through a distribution stage within the release limit.
reset-release: $(OUT_DIR)/$(CHECK_STAGE).odb
	RESET_DB=$(OUT_DIR)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_reset_release.tcl

# Each case damages one flop's reset in a copy, and the check must miss on that flop by name.
reset-release-bad: $(OUT_DIR)/$(CHECK_STAGE).odb
	@for case in reset_from_data_flop reset_from_pin_net reset_from_first_sync_stage; do \
	    log=$(LOG_DIR)/$$case.log; copy=$(OUT_DIR)/$$case.odb; \
	    if ! RESET_DB=$(OUT_DIR)/$(CHECK_STAGE).odb RESET_BAD_DB=$$copy $(OPENROAD) tests/cases/$$case.tcl > $$log 2>&1; \
	    then cat $$log; echo "reset-release-bad: $$case wrote no damaged copy"; exit 1; fi; \
	    victim=$$(sed -n 's/^reset of \(.*\) now from .*/\1/p' $$log); \
	    RESET_DB=$$copy $(OPENROAD) scripts/check_reset_release.tcl >> $$log 2>&1; status=$$?; \
	    rm -f $$copy; \
	    if [ $$status -ne 0 ] && [ -n "$$victim" ] && grep -qF "MISS $$victim:" $$log \
	        && grep -Eq "^RESET RELEASE FAIL: [0-9]+ misses$$" $$log; \
	    then echo "reset-release-bad: $$case missed on $$victim, as it must"; \
	    else cat $$log; echo "reset-release-bad: $$case did not miss on its damaged flop"; exit 1; fi; \
	done

ci: function bench-lanes ring-take ring-take-bad four-state four-state-bad global-place check check-bad reset-release reset-release-bad early

clean-flow:
	rm -rf $(OUT_DIR)

# Any script in the flow's environment, for reports and trials: make run-script SCRIPT=file.tcl
run-script:
	$(OPENROAD) $(SCRIPT)

# SIGN-OFF
# Everything from a clean checkout to the GDS, the sign-off command on it, and the project's own
# checks of what the command does not measure. Every step runs, and the target fails at the end
# if any of them failed.
OWN_CHECKS = scan-shift clock-tree four-state bench-lanes ring-take
# The clock check reads the parasitics that the sign-off run extracted from the final layout.
SIGNOFF_PARASITICS = build/signoff/$(TOP)/parasitics
SIGNOFF_SPEF = CLOCK_SPEF_SLOW=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
	CLOCK_SPEF_TYP=$(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef CLOCK_SPEF_FAST=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
OWN_CHECKS_FINAL = check reset-release utilization
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory handoff || { echo "FAILED handoff"; status=1; }; \
	signoff run signoff/canastero_ec.toml -j $(THREADS) || status=1; \
	for step in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$step $(SIGNOFF_SPEF) || { echo "FAILED $$step"; status=1; }; done; \
	for step in $(OWN_CHECKS_FINAL); do $(MAKE) --no-print-directory $$step CHECK_STAGE=9_final || { echo "FAILED $$step"; status=1; }; done; \
	$(MAKE) --no-print-directory liberty-check || { echo "FAILED liberty-check"; status=1; }; \
	exit $$status

# HAND-OFF
# What the chip integrator receives, in one folder: the GDS, the abstract LEF, a Liberty model for
# each corner, the netlist with and without supply pins, the flow's own extraction at each corner
# and a standalone SDC for each mode. The SDCs and parasitics come first, since the models read
# them, and each model is written in a session of its own (scripts/write_views.tcl). Each SDC, read
# alone, must give every path group's worst setup and hold slack at the slow and fast corners
# within 1 ps of the mode's own files, or the target fails. The sign-off command's rebuilt check
# compares the committed copies in views/ with this folder, so make signoff writes it ahead of that
# command.
.PHONY: handoff handoff-sdc-bad liberty-flat liberty-check liberty-check-bad
HANDOFF_DIR = $(OUT_DIR)/handoff
handoff: $(OUT_DIR)/9_final.odb $(OUT_DIR)/9_final.gds | $(LOG_DIR)
	@rm -rf $(HANDOFF_DIR)
	@HANDOFF_DB=$(OUT_DIR)/9_final.odb HANDOFF_GDS=$(OUT_DIR)/9_final.gds HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(OPENROAD) -log $(LOG_DIR)/handoff.log scripts/write_handoff.tcl > /dev/null \
	    || { tail -5 $(LOG_DIR)/handoff.log; exit 1; }
	@grep "^HANDOFF " $(LOG_DIR)/handoff.log
	@for mode in func shift; do \
	    HANDOFF_MODE=$$mode HANDOFF_DB=$(OUT_DIR)/9_final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	        $(OPENROAD) -log $(LOG_DIR)/handoff_$$mode.log scripts/write_handoff_sdc.tcl > /dev/null \
	        || { tail -5 $(LOG_DIR)/handoff_$$mode.log; exit 1; }; \
	    grep "^HANDOFF " $(LOG_DIR)/handoff_$$mode.log; \
	    HANDOFF_MODE=$$mode HANDOFF_DB=$(OUT_DIR)/9_final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_SDC_CHECK=$(HANDOFF_DIR)/$(TOP)_$$mode.sdc \
	        $(OPENROAD) -log $(LOG_DIR)/handoff_$${mode}_restated.log scripts/write_handoff_sdc.tcl > /dev/null \
	        || { grep -E "MISS$$|FAIL" $(LOG_DIR)/handoff_$${mode}_restated.log; tail -3 $(LOG_DIR)/handoff_$${mode}_restated.log; exit 1; }; \
	    grep "^HANDOFF " $(LOG_DIR)/handoff_$${mode}_restated.log; \
	done
	@for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEW_DB=$(OUT_DIR)/9_final.odb VIEW_DIR=$(HANDOFF_DIR) \
	        $(OPENROAD) -log $(LOG_DIR)/views_$$corner.log scripts/write_views.tcl > /dev/null \
	        || { tail -5 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	    grep "^VIEW " $(LOG_DIR)/views_$$corner.log; \
	done

# The abstract and the Liberty models are part of the hand-off.
views: handoff

# A copy of the functional SDC whose framer bus input budget is 5.5 ns for 5.0: the restatement
# check must miss on the clk_sys setup slack.
HANDOFF_BAD_DIR = $(LOG_DIR)/handoff_bad
handoff-sdc-bad: $(OUT_DIR)/9_final.odb | $(LOG_DIR)
	@mkdir -p $(HANDOFF_BAD_DIR)
	@HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_func.sdc HANDOFF_BAD_SDC=$(HANDOFF_BAD_DIR)/$(TOP)_func.sdc \
	    $(OPENROAD) tests/cases/handoff_sdc_budget_changed.tcl > $(HANDOFF_BAD_DIR)/check.log 2>&1
	@HANDOFF_MODE=func HANDOFF_DB=$(OUT_DIR)/9_final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_SDC_CHECK=$(HANDOFF_BAD_DIR)/$(TOP)_func.sdc \
	    $(OPENROAD) scripts/write_handoff_sdc.tcl >> $(HANDOFF_BAD_DIR)/check.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^RESTATED func slow {clk_sys} setup: .* MISS$$" $(HANDOFF_BAD_DIR)/check.log; \
	then grep "{clk_sys} setup" $(HANDOFF_BAD_DIR)/check.log; echo "handoff-sdc-bad: the check failed on the changed bus input budget, as it must"; \
	else tail -30 $(HANDOFF_BAD_DIR)/check.log; echo "handoff-sdc-bad: the check did not fail"; exit 1; fi

# LIBERTY CHECK
# The slow and fast models, each as the one instance of a wrapper timed with the handed-off
# functional SDC, against the flat final database with the flow's own extraction at that corner.
# Both sides are timed without derates, since a model carries no on-chip variation. Every port's
# worst setup and hold slack must agree within 10 ps, apart from the asynchronous inputs, which
# have no clocked slack in the flat run and are listed by name.
LIBERTY_WORK = $(LOG_DIR)/liberty
LIBERTY_CHECK = LIBERTY_SDC=$(HANDOFF_DIR)/$(TOP)_func.sdc LIBERTY_WORK=$(LIBERTY_WORK) \
	sta -no_init -no_splash -exit scripts/check_liberty.tcl
liberty-flat: $(OUT_DIR)/9_final.odb | $(LOG_DIR)
	@mkdir -p $(LIBERTY_WORK)
	@for corner in slow fast; do \
	    LIBERTY_CORNER=$$corner LIBERTY_DB=$(OUT_DIR)/9_final.odb LIBERTY_SDC=$(HANDOFF_DIR)/$(TOP)_func.sdc \
	    LIBERTY_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef LIBERTY_TABLE=$(LIBERTY_WORK)/flat_$$corner.txt \
	        $(OPENROAD) -log $(LIBERTY_WORK)/flat_$$corner.log scripts/port_slacks.tcl > /dev/null \
	        || { tail -5 $(LIBERTY_WORK)/flat_$$corner.log; exit 1; }; \
	    grep "^PORT SLACKS " $(LIBERTY_WORK)/flat_$$corner.log; \
	done

liberty-check: liberty-flat
	@LIBERTY_SLOW=$(HANDOFF_DIR)/$(TOP)_slow.lib LIBERTY_FAST=$(HANDOFF_DIR)/$(TOP)_fast.lib \
	    $(LIBERTY_CHECK) > $(LIBERTY_WORK)/check.log 2>&1; status=$$?; \
	grep "^LIBERTY" $(LIBERTY_WORK)/check.log; \
	echo "liberty-check: $$(grep -c '^MISS' $(LIBERTY_WORK)/check.log) misses, listed in $(LIBERTY_WORK)/check.log"; \
	exit $$status

# A copy of the slow model whose canc_valid clock-to-output is 50 ps slower: the check must miss on
# that port.
liberty-check-bad: liberty-flat
	@LIBERTY_MODEL=$(HANDOFF_DIR)/$(TOP)_slow.lib LIBERTY_BAD_MODEL=$(LIBERTY_WORK)/$(TOP)_slow_bad.lib \
	    $(OPENROAD) tests/cases/liberty_output_delayed.tcl > $(LIBERTY_WORK)/check_bad.log 2>&1
	@LIBERTY_SLOW=$(LIBERTY_WORK)/$(TOP)_slow_bad.lib LIBERTY_FAST=$(HANDOFF_DIR)/$(TOP)_fast.lib \
	    $(LIBERTY_CHECK) >> $(LIBERTY_WORK)/check_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^MISS slow canc_valid setup" $(LIBERTY_WORK)/check_bad.log; \
	then echo "liberty-check-bad: the check failed on the slower canc_valid, as it must"; \
	else cat $(LIBERTY_WORK)/check_bad.log; echo "liberty-check-bad: the check did not fail"; exit 1; fi

# SCAN
# The shift simulation flushes a random pattern through every chain of the final netlist. Each
# check must fail once on a damaged input: a chain that ends on a synchronizer's first stage, and
# a chain whose first flop takes another chain's scan input.
SCAN_STAGE ?= 9_final
scan-shift: $(OUT_DIR)/$(SCAN_STAGE).odb
	SCAN_SHIFT_OUT=build/scan_shift bash scripts/scan_shift.sh $(OUT_DIR)/$(SCAN_STAGE).v $(OUT_DIR)/5_scan.rpt

scan-shift-bad: $(OUT_DIR)/$(SCAN_STAGE).odb
	@bash tests/cases/scan_link_from_other_input.sh $(OUT_DIR)/$(SCAN_STAGE).v build/scan_bad.v
	@if SCAN_SHIFT_OUT=build/scan_shift_bad bash scripts/scan_shift.sh build/scan_bad.v $(OUT_DIR)/5_scan.rpt > build/scan_shift_bad.log 2>&1; \
	then cat build/scan_shift_bad.log; echo "scan-shift-bad: the shift passed on the damaged netlist"; exit 1; \
	elif grep -q "^chain 7: .* bits lost" build/scan_shift_bad.log && grep -q "^SCAN SHIFT FAIL" build/scan_shift_bad.log; \
	then echo "scan-shift-bad: the shift failed on the damaged netlist, as it must"; \
	else cat build/scan_shift_bad.log; echo "scan-shift-bad: the run did not reach its check"; exit 1; fi

scan-check-bad: $(OUT_DIR)/5_scan.odb
	@SCAN_DB=$(OUT_DIR)/5_scan.odb SCAN_BAD_DB=$(OUT_DIR)/scan_bad.odb \
	    $(OPENROAD) tests/cases/scan_chain_ends_on_sync.tcl > $(LOG_DIR)/scan_check_bad.log 2>&1
	@CHECK_DB=$(OUT_DIR)/scan_bad.odb CHECK_SETTINGS="flow/config.mk flow/stitched.mk" \
	    $(OPENROAD) scripts/check_floorplan.tcl >> $(LOG_DIR)/scan_check_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "MISS chain .* ends on the synchronizer stage" $(LOG_DIR)/scan_check_bad.log; \
	then echo "scan-check-bad: the check failed on the damaged chain, as it must"; \
	else cat $(LOG_DIR)/scan_check_bad.log; echo "scan-check-bad: the check did not fail"; exit 1; fi

# CLOCK TREE
# Skew and insertion delay over every sink, SRAM clock pins included, at each corner.
CLOCK_STAGE ?= 9_final
clock-tree: $(OUT_DIR)/$(CLOCK_STAGE).odb | $(LOG_DIR)
	CLOCK_DB=$(OUT_DIR)/$(CLOCK_STAGE).odb $(OPENROAD) scripts/check_clock_tree.tcl

# A copy with one clk_ring leaf buffer moved to the far corner: the check must miss on its skew.
clock-tree-bad: $(OUT_DIR)/$(CLOCK_STAGE).odb | $(LOG_DIR)
	@CLOCK_DB=$(OUT_DIR)/$(CLOCK_STAGE).odb CLOCK_BAD_DB=$(OUT_DIR)/clock_bad.odb \
	    $(OPENROAD) tests/cases/clock_leaf_moved.tcl > $(LOG_DIR)/clock_bad.log 2>&1
	@CLOCK_DB=$(OUT_DIR)/clock_bad.odb CLOCK_SPEF_SLOW= CLOCK_SPEF_TYP= CLOCK_SPEF_FAST= \
	    $(OPENROAD) scripts/check_clock_tree.tcl >> $(LOG_DIR)/clock_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^MISS clk_ring slow: skew" $(LOG_DIR)/clock_bad.log; \
	then echo "clock-tree-bad: the check failed on the moved leaf buffer, as it must"; \
	else cat $(LOG_DIR)/clock_bad.log; echo "clock-tree-bad: the check did not fail"; exit 1; fi

# A copy with the delay cells in front of one SRAM's inputs bypassed: the check must miss on the
# SRAM clock window.
sram-window-bad: $(OUT_DIR)/$(CLOCK_STAGE).odb | $(LOG_DIR)
	@CLOCK_DB=$(OUT_DIR)/$(CLOCK_STAGE).odb CLOCK_BAD_DB=$(OUT_DIR)/sram_window_bad.odb \
	    $(OPENROAD) tests/cases/sram_hold_bypassed.tcl > $(LOG_DIR)/sram_window_bad.log 2>&1
	@CLOCK_DB=$(OUT_DIR)/sram_window_bad.odb CLOCK_SPEF_SLOW= CLOCK_SPEF_TYP= CLOCK_SPEF_FAST= \
	    $(OPENROAD) scripts/check_clock_tree.tcl >> $(LOG_DIR)/sram_window_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^MISS clk_dsp slow: SRAM clock pins early by .* outside the window" $(LOG_DIR)/sram_window_bad.log; \
	then echo "sram-window-bad: the check failed on the bypassed hold padding, as it must"; \
	else cat $(LOG_DIR)/sram_window_bad.log; echo "sram-window-bad: the check did not fail"; exit 1; fi

# UTILIZATION
# Synthesized cells and macros over the core, as the requirements define it.
utilization: $(OUT_DIR)/$(CHECK_STAGE).odb
	UTIL_DB=$(OUT_DIR)/$(CHECK_STAGE).odb UTIL_STAT=$(OUT_DIR)/1_synth_stat_nobuf.rpt \
	    $(OPENROAD) scripts/check_utilization.tcl

# A copy whose floorplan is made again 15% lower: the check must miss on the utilization.
utilization-bad: $(OUT_DIR)/$(CHECK_STAGE).odb | $(LOG_DIR)
	@UTIL_DB=$(OUT_DIR)/$(CHECK_STAGE).odb UTIL_BAD_DB=$(OUT_DIR)/utilization_bad.odb \
	    $(OPENROAD) tests/cases/utilization_low_core.tcl > $(LOG_DIR)/utilization_bad.log 2>&1
	@UTIL_DB=$(OUT_DIR)/utilization_bad.odb UTIL_STAT=$(OUT_DIR)/1_synth_stat_nobuf.rpt \
	    $(OPENROAD) scripts/check_utilization.tcl >> $(LOG_DIR)/utilization_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^MISS utilization" $(LOG_DIR)/utilization_bad.log; \
	then echo "utilization-bad: the check failed on the lower core, as it must"; \
	else cat $(LOG_DIR)/utilization_bad.log; echo "utilization-bad: the check did not fail"; exit 1; fi

# AREA GROWTH
# Cells and area added from the synthesized netlist to the final database, by class, written to
# $(OUT_DIR)/area_growth.rst from a cell list of each stage's database.
GROWTH_STAGES = 2_floorplan 4_1_place 4_place 5_scan 6_cts 7_grt 8_route 8_1_eco 8_2_scan_end 9_final
GROWTH_DIR = $(OUT_DIR)/growth
area-growth: $(OUT_DIR)/9_final.odb | $(LOG_DIR)
	@mkdir -p $(GROWTH_DIR)
	@CELL_VERILOG=$(OUT_DIR)/1_synth.v CELL_LIST=$(GROWTH_DIR)/1_synth.txt \
	    openroad -no_init -no_splash -exit -log $(GROWTH_DIR)/1_synth.log scripts/cell_list.tcl > /dev/null
	@for stage in $(GROWTH_STAGES); do \
	    CELL_DB=$(OUT_DIR)/$$stage.odb CELL_LIST=$(GROWTH_DIR)/$$stage.txt \
	        openroad -no_init -no_splash -exit -log $(GROWTH_DIR)/$$stage.log scripts/cell_list.tcl > /dev/null || exit 1; \
	done
	python3 scripts/area_growth.py $(OUT_DIR)/area_growth.rst $(GROWTH_DIR)/1_synth.txt \
	    $(foreach stage,$(GROWTH_STAGES),$(stage)=$(GROWTH_DIR)/$(stage).txt)

# FEED POINTS
# The sources of the static drop analysis, where the chip's TopMetal2 rails cross the block's
# TopMetal1 straps. The output is pasted into the sign-off configuration.
feed-points: $(OUT_DIR)/3_pdn.odb
	@FEED_DB=$(OUT_DIR)/3_pdn.odb openroad -no_init -no_splash -exit scripts/feed_points.tcl
