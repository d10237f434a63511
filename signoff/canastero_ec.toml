include = "signoff/canastero_ec.limits.toml"
design = "design.json"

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
reason = "held answer words, loaded before the acknowledge rises and taken only once the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_conv_n", "rst_sys_n", "rst_ring_n"]
modes = ["func"]
reason = "reset pins, released through each domain's reset synchronizer"

# SCAN
# Scan ports stand in the RTL with scan_out tied low; the chains are stitched after placement.
[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "scan outputs are tied low until the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "scan inputs drive nothing until the chains are stitched after placement"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the synthesized flops at the floorplan and the chains are stitched after placement"
