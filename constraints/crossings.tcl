# CROSSINGS
# Every crossing between the four asynchronous clocks, and every asynchronous input, is bounded
# to the shortest period of the mode with set_max_delay -ignore_clock_latency, and its hold check
# is dropped. A synchronizer or a held word has no hold relation to the far clock, while the
# bound keeps the Gray pointer bits and held words within one cycle of the faster side.
set crossing_bound [tcl::mathfunc::min {*}[lmap name {clk_dsp clk_conv clk_sys clk_ring} {set period($name)}]]

# ASYNCHRONOUS INPUTS
# The stop request enters through the two-stage synchronizer u_clock.u_stop_sync.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports dsp_stop_req]
set_false_path -hold -from [get_ports dsp_stop_req]

# Reset pins assert asynchronously and are released through their domain's reset synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_*_n]
set_false_path -hold -from [get_ports rst_*_n]

# SYNCHRONIZERS
# The first stage of every sync_cell instance takes a signal of another domain: FIFO pointers and
# flush handshakes, the accepting handshake, ring request, acknowledge, ready and stop state.
# The pattern takes ? for the brackets of stages[0], which the name matcher does not escape.
set sync_inputs [get_pins -of_objects [get_cells {*.stages?0?*}] -filter "direction == input && name == D"]
set_max_delay -ignore_clock_latency $crossing_bound -to $sync_inputs
set_false_path -hold -to $sync_inputs

# HELD WORDS
# The FIFO entries are written in clk_conv and read in clk_dsp only once the write pointer has
# passed the pointer synchronizer, so they are stable for at least four clk_dsp cycles.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells u_fifo.entries*] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_cells u_fifo.entries*] -to [get_clocks clk_dsp]

# The ring node holds type, address and data from before its request rises until the
# acknowledge has fallen, and the responder samples them only behind the request synchronizer.
set ring_held [get_cells {u_ring.req_write* u_ring.req_addr* u_ring.req_wdata*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $ring_held -to [get_clocks clk_dsp]
set_false_path -hold -from $ring_held -to [get_clocks clk_dsp]

# The responder holds status and read data until the request falls, and the ring node samples
# them only behind the acknowledge synchronizer.
set answer_held [get_cells {u_clock.ring_status* u_clock.ring_rdata*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $answer_held -to [get_clocks clk_ring]
set_false_path -hold -from $answer_held -to [get_clocks clk_ring]
