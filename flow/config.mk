# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
SLOW_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SLOW_SRAM_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
FAST_SRAM_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Clock gates are instantiated by hand only. Scan flops come in by scan_replace after synthesis.
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp \
	sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 \
	sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# RUN
THREADS ?= 4

# RC CORNERS
# Sign-off's slow corner takes the extracted capacitance 12% above nominal and its fast corner 12%
# below (max and min RC); the flow's estimates and extractions follow (flow/setup.tcl).
RC_SCALE_SLOW = 1.12
RC_SCALE_FAST = 0.88

# SYNTHESIS
LANES ?= 3
ABC_PERIOD_PS = 6782
# Modules flattened into their unit before mapping (flow/synth.tcl).
SYNTH_FLATTEN ?= model_multiplier complex_multiplier carry_save_tree update_term
# Units mapped for area; the others are mapped for delay.
SYNTH_AREA_UNITS ?= conv_port ring_node framer_stage reset_sync pair_fifo clock_control

# FLOORPLAN
CORE_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
OUTLINE_ASPECT = 1.5
CORE_MARGIN = 10.08
MACRO_HALO = 12
PIN_EDGE_CHANNEL = 30
EDGE_BAND_WIDTH = 40
SITE = CoreSite

# PINS
PINS_WEST = conv_tx_* conv_rx_* bus_in_*
PINS_EAST = canc_* bus_out_*
PINS_NORTH = clk_* rst_* ring_in_* ring_out_* dsp_stop_* scan_* test_mode
CLOCK_PIN = clk_dsp
CLOCK_PIN_TOLERANCE = 2.0

# SCAN
SCAN_CHAINS_STITCHED = 0

# ROUTING LAYERS
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# REPAIR
# Fanout trees are built from buf_2 and up. With buf_1 allowed, repair_design strung chains of
# buf_1 four to six deep across the lane and FIFO bands, at 0.4 to 0.8 ns a stage at the slow
# corner, and they stayed on the worst paths through timing repair.
REPAIR_DONT_USE = sg13g2_buf_1

# PLACEMENT
PLACE_DENSITY = 0.62
# Crowds that the mirror leaves at a band's edge are shifted apart in strips of this many rows,
# down to this density of cell area (flow/place.tcl, CROWDED EDGES). Repair, the tree and hold
# buffers add about a tenth to it later.
STRIP_ROWS = 10
STRIP_DENSITY = 0.70
# Blocks placed compact at the foot of their unit's band: unit, then the pattern of the block's
# registers (flow/place.tcl, COMPACT BLOCKS).
COMPACT_BLOCKS = driver u_dsp.u_driver.u_multiplier.*
COMPACT_DENSITY = 0.62
# Tie cells are shared after placement, each by up to TIE_FANOUT loads within TIE_SPAN um in strips
# of TIE_STRIP_ROWS rows (flow/place.tcl, TIE CELLS).
TIE_FANOUT = 8
TIE_SPAN = 60
TIE_STRIP_ROWS = 10
# Timing-driven placement runs with the scan flops and keeps its repairs, but it left clk_dsp
# 2.2 ns worse than plain placement and bounded repair on the same netlist.
PLACE_TIMING_DRIVEN = 0
SETUP_MARGIN = 0.0
REPAIR_TNS = 100
REPAIR_PASSES = 10
