include = "signoff/canastero_ec.limits.toml"
design = "design.json"
# About 55,000 cells and seven SRAMs: every tool gets three times its default time-out.
patience = 3

[vars]
final = "9_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$final.odb"
gds = "build/flow/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# HAND-OFF
# The committed views must equal those that make handoff writes from the final database.
[[rebuilt]]
built = "build/flow/handoff/canastero_ec.lef"
committed = "views/canastero_ec.lef"

[[rebuilt]]
built = "build/flow/handoff/canastero_ec_slow.lib"
committed = "views/canastero_ec_slow.lib"

[[rebuilt]]
built = "build/flow/handoff/canastero_ec_typ.lib"
committed = "views/canastero_ec_typ.lib"

[[rebuilt]]
built = "build/flow/handoff/canastero_ec_fast.lib"
committed = "views/canastero_ec_fast.lib"

[[rebuilt]]
built = "build/flow/handoff/canastero_ec_func.sdc"
committed = "views/canastero_ec_func.sdc"

[[rebuilt]]
built = "build/flow/handoff/canastero_ec_shift.sdc"
committed = "views/canastero_ec_shift.sdc"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["dsp_stop_req"]
reason = "the stop request is an asynchronous input, taken by a two-stage synchronizer on the free-running clk_dsp"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.wr_bin[2]", "u_fifo.rd_gray", "u_fifo.rd_bin[2]"]
stages = 4
reason = "Gray pointers of the pair FIFO, four stages so that a flush request always arrives first; the top bit of the Gray count equals the binary one and is merged with it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_flush_req", "u_fifo.wr_flush_ack", "u_fifo.rd_flush_req", "u_fifo.rd_flush_ack"]
reason = "flush request and acknowledge of the pair FIFO, levels held until answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock.accepting_port", "u_conv.halt_seen"]
reason = "four-phase accepting handshake between clk_dsp and clk_conv"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_clock.ring_ack"]
reason = "four-phase request and acknowledge between the ring node and the clk_dsp responder"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock.ready", "u_clock.stop_ack"]
reason = "clk_dsp reset state and stop acknowledge, levels seen by the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entries"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_addr", "u_ring.req_wdata", "u_ring.req_write"]
reason = "held request words, loaded before the request rises and read only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_clock.ring_status", "u_clock.ring_rdata"]
reason = "held answer words, loaded before the acknowledge rises and taken only once the synchronized acknowledge is high; they have no reset, so a clk_dsp reset, which clears the acknowledge at once, leaves them unchanged while the ring node may still take them"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_conv_n", "rst_sys_n", "rst_ring_n"]
modes = ["func"]
reason = "reset pins, released through each domain's reset synchronizer"

# SCAN
# Scan ports stand in the RTL with scan_out tied low; the chains are stitched after placement, so
# the final netlist has no constant output or unread input.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the synthesized flops at the floorplan and the chains are stitched after placement"

# POWER
# Feed points for the static IR drop check, written by scripts/feed_points.tcl from 3_pdn.odb.
# Assumed chip rails: TopMetal2, horizontal, every 50.0 um, centred at y = 25.0 + 50.0 k um in the
# block's coordinates, VDD for even k and VSS for odd k. The block is fed where a rail crosses a
# TopMetal1 strap of its net: 24 VDD straps with 288 points, 19 VSS straps with 228 points.
[power]
sources.VDD = [
    ["TopMetal1", 23.680, 25.000], ["TopMetal1", 23.680, 125.000], ["TopMetal1", 23.680, 225.000], ["TopMetal1", 23.680, 325.000], ["TopMetal1", 23.680, 425.000], ["TopMetal1", 23.680, 525.000], ["TopMetal1", 23.680, 625.000], ["TopMetal1", 23.680, 725.000], ["TopMetal1", 23.680, 825.000], ["TopMetal1", 23.680, 925.000], ["TopMetal1", 23.680, 1025.000], ["TopMetal1", 23.680, 1125.000],
    ["TopMetal1", 99.280, 25.000], ["TopMetal1", 99.280, 125.000], ["TopMetal1", 99.280, 225.000], ["TopMetal1", 99.280, 325.000], ["TopMetal1", 99.280, 425.000], ["TopMetal1", 99.280, 525.000], ["TopMetal1", 99.280, 625.000], ["TopMetal1", 99.280, 725.000], ["TopMetal1", 99.280, 825.000], ["TopMetal1", 99.280, 925.000], ["TopMetal1", 99.280, 1025.000], ["TopMetal1", 99.280, 1125.000],
    ["TopMetal1", 195.830, 25.000], ["TopMetal1", 195.830, 125.000], ["TopMetal1", 195.830, 225.000], ["TopMetal1", 195.830, 325.000], ["TopMetal1", 195.830, 425.000], ["TopMetal1", 195.830, 525.000], ["TopMetal1", 195.830, 625.000], ["TopMetal1", 195.830, 725.000], ["TopMetal1", 195.830, 825.000], ["TopMetal1", 195.830, 925.000], ["TopMetal1", 195.830, 1025.000], ["TopMetal1", 195.830, 1125.000],
    ["TopMetal1", 260.830, 25.000], ["TopMetal1", 260.830, 125.000], ["TopMetal1", 260.830, 225.000], ["TopMetal1", 260.830, 325.000], ["TopMetal1", 260.830, 425.000], ["TopMetal1", 260.830, 525.000], ["TopMetal1", 260.830, 625.000], ["TopMetal1", 260.830, 725.000], ["TopMetal1", 260.830, 825.000], ["TopMetal1", 260.830, 925.000], ["TopMetal1", 260.830, 1025.000], ["TopMetal1", 260.830, 1125.000],
    ["TopMetal1", 326.080, 25.000], ["TopMetal1", 326.080, 125.000], ["TopMetal1", 326.080, 225.000], ["TopMetal1", 326.080, 325.000], ["TopMetal1", 326.080, 425.000], ["TopMetal1", 326.080, 525.000], ["TopMetal1", 326.080, 625.000], ["TopMetal1", 326.080, 725.000], ["TopMetal1", 326.080, 825.000], ["TopMetal1", 326.080, 925.000], ["TopMetal1", 326.080, 1025.000], ["TopMetal1", 326.080, 1125.000],
    ["TopMetal1", 401.680, 25.000], ["TopMetal1", 401.680, 125.000], ["TopMetal1", 401.680, 225.000], ["TopMetal1", 401.680, 325.000], ["TopMetal1", 401.680, 425.000], ["TopMetal1", 401.680, 525.000], ["TopMetal1", 401.680, 625.000], ["TopMetal1", 401.680, 725.000], ["TopMetal1", 401.680, 825.000], ["TopMetal1", 401.680, 925.000], ["TopMetal1", 401.680, 1025.000], ["TopMetal1", 401.680, 1125.000],
    ["TopMetal1", 535.240, 25.000], ["TopMetal1", 535.240, 125.000], ["TopMetal1", 535.240, 225.000], ["TopMetal1", 535.240, 325.000], ["TopMetal1", 535.240, 425.000], ["TopMetal1", 535.240, 525.000], ["TopMetal1", 535.240, 625.000], ["TopMetal1", 535.240, 725.000], ["TopMetal1", 535.240, 825.000], ["TopMetal1", 535.240, 925.000], ["TopMetal1", 535.240, 1025.000], ["TopMetal1", 535.240, 1125.000],
    ["TopMetal1", 600.240, 25.000], ["TopMetal1", 600.240, 125.000], ["TopMetal1", 600.240, 225.000], ["TopMetal1", 600.240, 325.000], ["TopMetal1", 600.240, 425.000], ["TopMetal1", 600.240, 525.000], ["TopMetal1", 600.240, 625.000], ["TopMetal1", 600.240, 725.000], ["TopMetal1", 600.240, 825.000], ["TopMetal1", 600.240, 925.000], ["TopMetal1", 600.240, 1025.000], ["TopMetal1", 600.240, 1125.000],
    ["TopMetal1", 704.080, 25.000], ["TopMetal1", 704.080, 125.000], ["TopMetal1", 704.080, 225.000], ["TopMetal1", 704.080, 325.000], ["TopMetal1", 704.080, 425.000], ["TopMetal1", 704.080, 525.000], ["TopMetal1", 704.080, 625.000], ["TopMetal1", 704.080, 725.000], ["TopMetal1", 704.080, 825.000], ["TopMetal1", 704.080, 925.000], ["TopMetal1", 704.080, 1025.000], ["TopMetal1", 704.080, 1125.000],
    ["TopMetal1", 779.680, 25.000], ["TopMetal1", 779.680, 125.000], ["TopMetal1", 779.680, 225.000], ["TopMetal1", 779.680, 325.000], ["TopMetal1", 779.680, 425.000], ["TopMetal1", 779.680, 525.000], ["TopMetal1", 779.680, 625.000], ["TopMetal1", 779.680, 725.000], ["TopMetal1", 779.680, 825.000], ["TopMetal1", 779.680, 925.000], ["TopMetal1", 779.680, 1025.000], ["TopMetal1", 779.680, 1125.000],
    ["TopMetal1", 855.280, 25.000], ["TopMetal1", 855.280, 125.000], ["TopMetal1", 855.280, 225.000], ["TopMetal1", 855.280, 325.000], ["TopMetal1", 855.280, 425.000], ["TopMetal1", 855.280, 525.000], ["TopMetal1", 855.280, 625.000], ["TopMetal1", 855.280, 725.000], ["TopMetal1", 855.280, 825.000], ["TopMetal1", 855.280, 925.000], ["TopMetal1", 855.280, 1025.000], ["TopMetal1", 855.280, 1125.000],
    ["TopMetal1", 930.880, 25.000], ["TopMetal1", 930.880, 125.000], ["TopMetal1", 930.880, 225.000], ["TopMetal1", 930.880, 325.000], ["TopMetal1", 930.880, 425.000], ["TopMetal1", 930.880, 525.000], ["TopMetal1", 930.880, 625.000], ["TopMetal1", 930.880, 725.000], ["TopMetal1", 930.880, 825.000], ["TopMetal1", 930.880, 925.000], ["TopMetal1", 930.880, 1025.000], ["TopMetal1", 930.880, 1125.000],
    ["TopMetal1", 1006.480, 25.000], ["TopMetal1", 1006.480, 125.000], ["TopMetal1", 1006.480, 225.000], ["TopMetal1", 1006.480, 325.000], ["TopMetal1", 1006.480, 425.000], ["TopMetal1", 1006.480, 525.000], ["TopMetal1", 1006.480, 625.000], ["TopMetal1", 1006.480, 725.000], ["TopMetal1", 1006.480, 825.000], ["TopMetal1", 1006.480, 925.000], ["TopMetal1", 1006.480, 1025.000], ["TopMetal1", 1006.480, 1125.000],
    ["TopMetal1", 1082.080, 25.000], ["TopMetal1", 1082.080, 125.000], ["TopMetal1", 1082.080, 225.000], ["TopMetal1", 1082.080, 325.000], ["TopMetal1", 1082.080, 425.000], ["TopMetal1", 1082.080, 525.000], ["TopMetal1", 1082.080, 625.000], ["TopMetal1", 1082.080, 725.000], ["TopMetal1", 1082.080, 825.000], ["TopMetal1", 1082.080, 925.000], ["TopMetal1", 1082.080, 1025.000], ["TopMetal1", 1082.080, 1125.000],
    ["TopMetal1", 1157.680, 25.000], ["TopMetal1", 1157.680, 125.000], ["TopMetal1", 1157.680, 225.000], ["TopMetal1", 1157.680, 325.000], ["TopMetal1", 1157.680, 425.000], ["TopMetal1", 1157.680, 525.000], ["TopMetal1", 1157.680, 625.000], ["TopMetal1", 1157.680, 725.000], ["TopMetal1", 1157.680, 825.000], ["TopMetal1", 1157.680, 925.000], ["TopMetal1", 1157.680, 1025.000], ["TopMetal1", 1157.680, 1125.000],
    ["TopMetal1", 1233.280, 25.000], ["TopMetal1", 1233.280, 125.000], ["TopMetal1", 1233.280, 225.000], ["TopMetal1", 1233.280, 325.000], ["TopMetal1", 1233.280, 425.000], ["TopMetal1", 1233.280, 525.000], ["TopMetal1", 1233.280, 625.000], ["TopMetal1", 1233.280, 725.000], ["TopMetal1", 1233.280, 825.000], ["TopMetal1", 1233.280, 925.000], ["TopMetal1", 1233.280, 1025.000], ["TopMetal1", 1233.280, 1125.000],
    ["TopMetal1", 1272.180, 25.000], ["TopMetal1", 1272.180, 125.000], ["TopMetal1", 1272.180, 225.000], ["TopMetal1", 1272.180, 325.000], ["TopMetal1", 1272.180, 425.000], ["TopMetal1", 1272.180, 525.000], ["TopMetal1", 1272.180, 625.000], ["TopMetal1", 1272.180, 725.000], ["TopMetal1", 1272.180, 825.000], ["TopMetal1", 1272.180, 925.000], ["TopMetal1", 1272.180, 1025.000], ["TopMetal1", 1272.180, 1125.000],
    ["TopMetal1", 1337.180, 25.000], ["TopMetal1", 1337.180, 125.000], ["TopMetal1", 1337.180, 225.000], ["TopMetal1", 1337.180, 325.000], ["TopMetal1", 1337.180, 425.000], ["TopMetal1", 1337.180, 525.000], ["TopMetal1", 1337.180, 625.000], ["TopMetal1", 1337.180, 725.000], ["TopMetal1", 1337.180, 825.000], ["TopMetal1", 1337.180, 925.000], ["TopMetal1", 1337.180, 1025.000], ["TopMetal1", 1337.180, 1125.000],
    ["TopMetal1", 1460.080, 25.000], ["TopMetal1", 1460.080, 125.000], ["TopMetal1", 1460.080, 225.000], ["TopMetal1", 1460.080, 325.000], ["TopMetal1", 1460.080, 425.000], ["TopMetal1", 1460.080, 525.000], ["TopMetal1", 1460.080, 625.000], ["TopMetal1", 1460.080, 725.000], ["TopMetal1", 1460.080, 825.000], ["TopMetal1", 1460.080, 925.000], ["TopMetal1", 1460.080, 1025.000], ["TopMetal1", 1460.080, 1125.000],
    ["TopMetal1", 1535.680, 25.000], ["TopMetal1", 1535.680, 125.000], ["TopMetal1", 1535.680, 225.000], ["TopMetal1", 1535.680, 325.000], ["TopMetal1", 1535.680, 425.000], ["TopMetal1", 1535.680, 525.000], ["TopMetal1", 1535.680, 625.000], ["TopMetal1", 1535.680, 725.000], ["TopMetal1", 1535.680, 825.000], ["TopMetal1", 1535.680, 925.000], ["TopMetal1", 1535.680, 1025.000], ["TopMetal1", 1535.680, 1125.000],
    ["TopMetal1", 1611.280, 25.000], ["TopMetal1", 1611.280, 125.000], ["TopMetal1", 1611.280, 225.000], ["TopMetal1", 1611.280, 325.000], ["TopMetal1", 1611.280, 425.000], ["TopMetal1", 1611.280, 525.000], ["TopMetal1", 1611.280, 625.000], ["TopMetal1", 1611.280, 725.000], ["TopMetal1", 1611.280, 825.000], ["TopMetal1", 1611.280, 925.000], ["TopMetal1", 1611.280, 1025.000], ["TopMetal1", 1611.280, 1125.000],
    ["TopMetal1", 1651.380, 25.000], ["TopMetal1", 1651.380, 125.000], ["TopMetal1", 1651.380, 225.000], ["TopMetal1", 1651.380, 325.000], ["TopMetal1", 1651.380, 425.000], ["TopMetal1", 1651.380, 525.000], ["TopMetal1", 1651.380, 625.000], ["TopMetal1", 1651.380, 725.000], ["TopMetal1", 1651.380, 825.000], ["TopMetal1", 1651.380, 925.000], ["TopMetal1", 1651.380, 1025.000], ["TopMetal1", 1651.380, 1125.000],
    ["TopMetal1", 1716.380, 25.000], ["TopMetal1", 1716.380, 125.000], ["TopMetal1", 1716.380, 225.000], ["TopMetal1", 1716.380, 325.000], ["TopMetal1", 1716.380, 425.000], ["TopMetal1", 1716.380, 525.000], ["TopMetal1", 1716.380, 625.000], ["TopMetal1", 1716.380, 725.000], ["TopMetal1", 1716.380, 825.000], ["TopMetal1", 1716.380, 925.000], ["TopMetal1", 1716.380, 1025.000], ["TopMetal1", 1716.380, 1125.000],
    ["TopMetal1", 1794.560, 25.000], ["TopMetal1", 1794.560, 125.000], ["TopMetal1", 1794.560, 225.000], ["TopMetal1", 1794.560, 325.000], ["TopMetal1", 1794.560, 425.000], ["TopMetal1", 1794.560, 525.000], ["TopMetal1", 1794.560, 625.000], ["TopMetal1", 1794.560, 725.000], ["TopMetal1", 1794.560, 825.000], ["TopMetal1", 1794.560, 925.000], ["TopMetal1", 1794.560, 1025.000], ["TopMetal1", 1794.560, 1125.000],
]
sources.VSS = [
    ["TopMetal1", 61.480, 75.000], ["TopMetal1", 61.480, 175.000], ["TopMetal1", 61.480, 275.000], ["TopMetal1", 61.480, 375.000], ["TopMetal1", 61.480, 475.000], ["TopMetal1", 61.480, 575.000], ["TopMetal1", 61.480, 675.000], ["TopMetal1", 61.480, 775.000], ["TopMetal1", 61.480, 875.000], ["TopMetal1", 61.480, 975.000], ["TopMetal1", 61.480, 1075.000], ["TopMetal1", 61.480, 1175.000],
    ["TopMetal1", 235.830, 75.000], ["TopMetal1", 235.830, 175.000], ["TopMetal1", 235.830, 275.000], ["TopMetal1", 235.830, 375.000], ["TopMetal1", 235.830, 475.000], ["TopMetal1", 235.830, 575.000], ["TopMetal1", 235.830, 675.000], ["TopMetal1", 235.830, 775.000], ["TopMetal1", 235.830, 875.000], ["TopMetal1", 235.830, 975.000], ["TopMetal1", 235.830, 1075.000], ["TopMetal1", 235.830, 1175.000],
    ["TopMetal1", 363.880, 75.000], ["TopMetal1", 363.880, 175.000], ["TopMetal1", 363.880, 275.000], ["TopMetal1", 363.880, 375.000], ["TopMetal1", 363.880, 475.000], ["TopMetal1", 363.880, 575.000], ["TopMetal1", 363.880, 675.000], ["TopMetal1", 363.880, 775.000], ["TopMetal1", 363.880, 875.000], ["TopMetal1", 363.880, 975.000], ["TopMetal1", 363.880, 1075.000], ["TopMetal1", 363.880, 1175.000],
    ["TopMetal1", 439.480, 75.000], ["TopMetal1", 439.480, 175.000], ["TopMetal1", 439.480, 275.000], ["TopMetal1", 439.480, 375.000], ["TopMetal1", 439.480, 475.000], ["TopMetal1", 439.480, 575.000], ["TopMetal1", 439.480, 675.000], ["TopMetal1", 439.480, 775.000], ["TopMetal1", 439.480, 875.000], ["TopMetal1", 439.480, 975.000], ["TopMetal1", 439.480, 1075.000], ["TopMetal1", 439.480, 1175.000],
    ["TopMetal1", 575.240, 75.000], ["TopMetal1", 575.240, 175.000], ["TopMetal1", 575.240, 275.000], ["TopMetal1", 575.240, 375.000], ["TopMetal1", 575.240, 475.000], ["TopMetal1", 575.240, 575.000], ["TopMetal1", 575.240, 675.000], ["TopMetal1", 575.240, 775.000], ["TopMetal1", 575.240, 875.000], ["TopMetal1", 575.240, 975.000], ["TopMetal1", 575.240, 1075.000], ["TopMetal1", 575.240, 1175.000],
    ["TopMetal1", 666.280, 75.000], ["TopMetal1", 666.280, 175.000], ["TopMetal1", 666.280, 275.000], ["TopMetal1", 666.280, 375.000], ["TopMetal1", 666.280, 475.000], ["TopMetal1", 666.280, 575.000], ["TopMetal1", 666.280, 675.000], ["TopMetal1", 666.280, 775.000], ["TopMetal1", 666.280, 875.000], ["TopMetal1", 666.280, 975.000], ["TopMetal1", 666.280, 1075.000], ["TopMetal1", 666.280, 1175.000],
    ["TopMetal1", 741.880, 75.000], ["TopMetal1", 741.880, 175.000], ["TopMetal1", 741.880, 275.000], ["TopMetal1", 741.880, 375.000], ["TopMetal1", 741.880, 475.000], ["TopMetal1", 741.880, 575.000], ["TopMetal1", 741.880, 675.000], ["TopMetal1", 741.880, 775.000], ["TopMetal1", 741.880, 875.000], ["TopMetal1", 741.880, 975.000], ["TopMetal1", 741.880, 1075.000], ["TopMetal1", 741.880, 1175.000],
    ["TopMetal1", 817.480, 75.000], ["TopMetal1", 817.480, 175.000], ["TopMetal1", 817.480, 275.000], ["TopMetal1", 817.480, 375.000], ["TopMetal1", 817.480, 475.000], ["TopMetal1", 817.480, 575.000], ["TopMetal1", 817.480, 675.000], ["TopMetal1", 817.480, 775.000], ["TopMetal1", 817.480, 875.000], ["TopMetal1", 817.480, 975.000], ["TopMetal1", 817.480, 1075.000], ["TopMetal1", 817.480, 1175.000],
    ["TopMetal1", 893.080, 75.000], ["TopMetal1", 893.080, 175.000], ["TopMetal1", 893.080, 275.000], ["TopMetal1", 893.080, 375.000], ["TopMetal1", 893.080, 475.000], ["TopMetal1", 893.080, 575.000], ["TopMetal1", 893.080, 675.000], ["TopMetal1", 893.080, 775.000], ["TopMetal1", 893.080, 875.000], ["TopMetal1", 893.080, 975.000], ["TopMetal1", 893.080, 1075.000], ["TopMetal1", 893.080, 1175.000],
    ["TopMetal1", 968.680, 75.000], ["TopMetal1", 968.680, 175.000], ["TopMetal1", 968.680, 275.000], ["TopMetal1", 968.680, 375.000], ["TopMetal1", 968.680, 475.000], ["TopMetal1", 968.680, 575.000], ["TopMetal1", 968.680, 675.000], ["TopMetal1", 968.680, 775.000], ["TopMetal1", 968.680, 875.000], ["TopMetal1", 968.680, 975.000], ["TopMetal1", 968.680, 1075.000], ["TopMetal1", 968.680, 1175.000],
    ["TopMetal1", 1044.280, 75.000], ["TopMetal1", 1044.280, 175.000], ["TopMetal1", 1044.280, 275.000], ["TopMetal1", 1044.280, 375.000], ["TopMetal1", 1044.280, 475.000], ["TopMetal1", 1044.280, 575.000], ["TopMetal1", 1044.280, 675.000], ["TopMetal1", 1044.280, 775.000], ["TopMetal1", 1044.280, 875.000], ["TopMetal1", 1044.280, 975.000], ["TopMetal1", 1044.280, 1075.000], ["TopMetal1", 1044.280, 1175.000],
    ["TopMetal1", 1119.880, 75.000], ["TopMetal1", 1119.880, 175.000], ["TopMetal1", 1119.880, 275.000], ["TopMetal1", 1119.880, 375.000], ["TopMetal1", 1119.880, 475.000], ["TopMetal1", 1119.880, 575.000], ["TopMetal1", 1119.880, 675.000], ["TopMetal1", 1119.880, 775.000], ["TopMetal1", 1119.880, 875.000], ["TopMetal1", 1119.880, 975.000], ["TopMetal1", 1119.880, 1075.000], ["TopMetal1", 1119.880, 1175.000],
    ["TopMetal1", 1195.480, 75.000], ["TopMetal1", 1195.480, 175.000], ["TopMetal1", 1195.480, 275.000], ["TopMetal1", 1195.480, 375.000], ["TopMetal1", 1195.480, 475.000], ["TopMetal1", 1195.480, 575.000], ["TopMetal1", 1195.480, 675.000], ["TopMetal1", 1195.480, 775.000], ["TopMetal1", 1195.480, 875.000], ["TopMetal1", 1195.480, 975.000], ["TopMetal1", 1195.480, 1075.000], ["TopMetal1", 1195.480, 1175.000],
    ["TopMetal1", 1297.180, 75.000], ["TopMetal1", 1297.180, 175.000], ["TopMetal1", 1297.180, 275.000], ["TopMetal1", 1297.180, 375.000], ["TopMetal1", 1297.180, 475.000], ["TopMetal1", 1297.180, 575.000], ["TopMetal1", 1297.180, 675.000], ["TopMetal1", 1297.180, 775.000], ["TopMetal1", 1297.180, 875.000], ["TopMetal1", 1297.180, 975.000], ["TopMetal1", 1297.180, 1075.000], ["TopMetal1", 1297.180, 1175.000],
    ["TopMetal1", 1422.280, 75.000], ["TopMetal1", 1422.280, 175.000], ["TopMetal1", 1422.280, 275.000], ["TopMetal1", 1422.280, 375.000], ["TopMetal1", 1422.280, 475.000], ["TopMetal1", 1422.280, 575.000], ["TopMetal1", 1422.280, 675.000], ["TopMetal1", 1422.280, 775.000], ["TopMetal1", 1422.280, 875.000], ["TopMetal1", 1422.280, 975.000], ["TopMetal1", 1422.280, 1075.000], ["TopMetal1", 1422.280, 1175.000],
    ["TopMetal1", 1497.880, 75.000], ["TopMetal1", 1497.880, 175.000], ["TopMetal1", 1497.880, 275.000], ["TopMetal1", 1497.880, 375.000], ["TopMetal1", 1497.880, 475.000], ["TopMetal1", 1497.880, 575.000], ["TopMetal1", 1497.880, 675.000], ["TopMetal1", 1497.880, 775.000], ["TopMetal1", 1497.880, 875.000], ["TopMetal1", 1497.880, 975.000], ["TopMetal1", 1497.880, 1075.000], ["TopMetal1", 1497.880, 1175.000],
    ["TopMetal1", 1573.480, 75.000], ["TopMetal1", 1573.480, 175.000], ["TopMetal1", 1573.480, 275.000], ["TopMetal1", 1573.480, 375.000], ["TopMetal1", 1573.480, 475.000], ["TopMetal1", 1573.480, 575.000], ["TopMetal1", 1573.480, 675.000], ["TopMetal1", 1573.480, 775.000], ["TopMetal1", 1573.480, 875.000], ["TopMetal1", 1573.480, 975.000], ["TopMetal1", 1573.480, 1075.000], ["TopMetal1", 1573.480, 1175.000],
    ["TopMetal1", 1676.380, 75.000], ["TopMetal1", 1676.380, 175.000], ["TopMetal1", 1676.380, 275.000], ["TopMetal1", 1676.380, 375.000], ["TopMetal1", 1676.380, 475.000], ["TopMetal1", 1676.380, 575.000], ["TopMetal1", 1676.380, 675.000], ["TopMetal1", 1676.380, 775.000], ["TopMetal1", 1676.380, 875.000], ["TopMetal1", 1676.380, 975.000], ["TopMetal1", 1676.380, 1075.000], ["TopMetal1", 1676.380, 1175.000],
    ["TopMetal1", 1813.500, 75.000], ["TopMetal1", 1813.500, 175.000], ["TopMetal1", 1813.500, 275.000], ["TopMetal1", 1813.500, 375.000], ["TopMetal1", 1813.500, 475.000], ["TopMetal1", 1813.500, 575.000], ["TopMetal1", 1813.500, 675.000], ["TopMetal1", 1813.500, 775.000], ["TopMetal1", 1813.500, 875.000], ["TopMetal1", 1813.500, 975.000], ["TopMetal1", 1813.500, 1075.000], ["TopMetal1", 1813.500, 1175.000],
]
