kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_dsp*"
modes = ["func"]
period_ns = 6.7817
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_conv*"
modes = ["func"]
period_ns = 30.5176
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_sys*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_ring*"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "conv_*"
modes = ["func"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "bus_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "bus_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["canc_*", "dsp_stop_ack"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_cycles_per_sample"
max = 144

# Outline at RTL freeze: 3:2 die for 53% starting utilization of the frozen
# synthesized area (818,048 um2 cells + 533,532 um2 SRAMs), 1,980.96 x 1,320.48 um.
[[goal]]
figure = "die_area_um2"
max = 2616000
