# Written by make handoff from constraints/shift.sdc and the final database.

# CLOCKS
# The four clocks are asynchronous to one another. Every crossing keeps a bound below.
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name clk_conv -period 40.0 [get_ports clk_conv]
create_clock -name clk_sys -period 40.0 [get_ports clk_sys]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_propagated_clock [all_clocks]

# UNCERTAINTY
# Source jitter and margin only, since the clocks are propagated through the built tree.
set_clock_uncertainty -setup 1.0 [get_clocks clk_dsp]
set_clock_uncertainty -setup 1.0 [get_clocks clk_conv]
set_clock_uncertainty -setup 1.0 [get_clocks clk_sys]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_conv]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan enable and test mode are high in shift: every flop takes its scan input, the root gate is
# open and the reset pins drive the reset nets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# BUDGETS
# Each budget counts from its clock's arrival at the named register clock pin, the one nearest
# the mean arrival over the clock's registers at the slow and fast corners of the final layout.
# CONVERTER, clk_conv
set_input_delay -clock clk_conv -reference_pin [get_pins {u_fifo.entries[2][45]$_DFFE_PP_/CLK}] -max 16.0 [get_ports {conv_tx_* conv_rx_*}]
set_input_delay -clock clk_conv -reference_pin [get_pins {u_fifo.entries[2][45]$_DFFE_PP_/CLK}] -min 0.0 [get_ports {conv_tx_* conv_rx_*}]
# FRAMER BUS, clk_sys
set_input_delay -clock clk_sys -reference_pin [get_pins {u_framer_out.out_data[21]$_DFF_P_/CLK}] -max 16.0 [get_ports {bus_in_*}]
set_input_delay -clock clk_sys -reference_pin [get_pins {u_framer_out.out_data[21]$_DFF_P_/CLK}] -min 0.0 [get_ports {bus_in_*}]
set_output_delay -clock clk_sys -reference_pin [get_pins {u_framer_out.out_data[21]$_DFF_P_/CLK}] -max 16.0 [get_ports {bus_out_*}]
set_output_delay -clock clk_sys -reference_pin [get_pins {u_framer_out.out_data[21]$_DFF_P_/CLK}] -min 0.0 [get_ports {bus_out_*}]
# CANCELLED SAMPLES AND STOP ACKNOWLEDGE, clk_dsp
set_output_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -max 16.0 [get_ports {canc_* dsp_stop_ack}]
set_output_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -min 0.0 [get_ports {canc_* dsp_stop_ack}]
# REGISTER RING, clk_ring
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring.req$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {ring_in_*}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring.req$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports {ring_in_*}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_ring.req$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {ring_out_*}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_ring.req$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports {ring_out_*}]
# SCAN, 40.0% of the period: chains 0 to 4 on clk_dsp, 5 on clk_conv, 6 on clk_sys, 7 on clk_ring
set_input_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_in[0]}]
set_input_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[0]}]
set_output_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_out[0]}]
set_output_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[0]}]
set_input_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_in[1]}]
set_input_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[1]}]
set_output_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_out[1]}]
set_output_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[1]}]
set_input_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_in[2]}]
set_input_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[2]}]
set_output_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_out[2]}]
set_output_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[2]}]
set_input_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_in[3]}]
set_input_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[3]}]
set_output_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_out[3]}]
set_output_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[3]}]
set_input_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_in[4]}]
set_input_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[4]}]
set_output_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_out[4]}]
set_output_delay -clock clk_dsp -reference_pin [get_pins {u_dsp.u_driver.ram_write_data[15]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[4]}]
set_input_delay -clock clk_conv -reference_pin [get_pins {u_fifo.entries[2][45]$_DFFE_PP_/CLK}] -max 16.0 [get_ports {scan_in[5]}]
set_input_delay -clock clk_conv -reference_pin [get_pins {u_fifo.entries[2][45]$_DFFE_PP_/CLK}] -min 0.0 [get_ports {scan_in[5]}]
set_output_delay -clock clk_conv -reference_pin [get_pins {u_fifo.entries[2][45]$_DFFE_PP_/CLK}] -max 16.0 [get_ports {scan_out[5]}]
set_output_delay -clock clk_conv -reference_pin [get_pins {u_fifo.entries[2][45]$_DFFE_PP_/CLK}] -min 0.0 [get_ports {scan_out[5]}]
set_input_delay -clock clk_sys -reference_pin [get_pins {u_framer_out.out_data[21]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_in[6]}]
set_input_delay -clock clk_sys -reference_pin [get_pins {u_framer_out.out_data[21]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[6]}]
set_output_delay -clock clk_sys -reference_pin [get_pins {u_framer_out.out_data[21]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_out[6]}]
set_output_delay -clock clk_sys -reference_pin [get_pins {u_framer_out.out_data[21]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[6]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring.req$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {scan_in[7]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring.req$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_ring.req$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {scan_out[7]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_ring.req$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# Every crossing between the asynchronous clocks, and every asynchronous input, is bounded to the
# shortest period of the mode (40.0 ns) without clock latency, and its hold check is
# dropped. A synchronizer or a held word has no hold relation to the far clock, while the bound
# keeps Gray pointer bits and held words within one cycle of the faster side.

# The stop request enters through the two-stage synchronizer u_clock.u_stop_sync.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports dsp_stop_req]
set_false_path -hold -from [get_ports dsp_stop_req]

# Reset pins assert asynchronously and are released through their domain's reset synchronizer.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_*_n]
set_false_path -hold -from [get_ports rst_*_n]

# The first stage of every synchronizer takes a signal of another domain: FIFO pointers and flush
# handshakes, the accepting handshake, ring request, acknowledge, ready and stop state.
set_max_delay -ignore_clock_latency 40.0 -to [get_pins {
    u_clock.u_halt_sync.stages[0]$_DFF_PN0_/D
    u_clock.u_req_sync.stages[0]$_DFF_PN0_/D
    u_clock.u_stop_sync.stages[0]$_DFF_PN0_/D
    u_conv.u_accepting_sync.stages[0]$_DFF_PN0_/D
    u_fifo.g_rd_gray_sync[0].u_sync.stages[0]$_DFF_PN0_/D
    u_fifo.g_rd_gray_sync[1].u_sync.stages[0]$_DFF_PN0_/D
    u_fifo.g_rd_gray_sync[2].u_sync.stages[0]$_DFF_PN0_/D
    u_fifo.g_wr_gray_sync[0].u_sync.stages[0]$_DFF_PN0_/D
    u_fifo.g_wr_gray_sync[1].u_sync.stages[0]$_DFF_PN0_/D
    u_fifo.g_wr_gray_sync[2].u_sync.stages[0]$_DFF_PN0_/D
    u_fifo.u_rd_ack_sync.stages[0]$_DFF_PN0_/D
    u_fifo.u_rd_req_sync.stages[0]$_DFF_PN0_/D
    u_fifo.u_wr_ack_sync.stages[0]$_DFF_PN0_/D
    u_fifo.u_wr_req_sync.stages[0]$_DFF_PN0_/D
    u_reset_conv.u_sync.stages[0]$_DFF_PN0_/D
    u_reset_dsp.u_sync.stages[0]$_DFF_PN0_/D
    u_reset_ring.u_sync.stages[0]$_DFF_PN0_/D
    u_reset_sys.u_sync.stages[0]$_DFF_PN0_/D
    u_ring.u_ack_sync.stages[0]$_DFF_PN0_/D
    u_ring.u_ready_sync.stages[0]$_DFF_PN0_/D
    u_ring.u_stopped_sync.stages[0]$_DFF_PN0_/D
}]
set_false_path -hold -to [get_pins {
    u_clock.u_halt_sync.stages[0]$_DFF_PN0_/D
    u_clock.u_req_sync.stages[0]$_DFF_PN0_/D
    u_clock.u_stop_sync.stages[0]$_DFF_PN0_/D
    u_conv.u_accepting_sync.stages[0]$_DFF_PN0_/D
    u_fifo.g_rd_gray_sync[0].u_sync.stages[0]$_DFF_PN0_/D
    u_fifo.g_rd_gray_sync[1].u_sync.stages[0]$_DFF_PN0_/D
    u_fifo.g_rd_gray_sync[2].u_sync.stages[0]$_DFF_PN0_/D
    u_fifo.g_wr_gray_sync[0].u_sync.stages[0]$_DFF_PN0_/D
    u_fifo.g_wr_gray_sync[1].u_sync.stages[0]$_DFF_PN0_/D
    u_fifo.g_wr_gray_sync[2].u_sync.stages[0]$_DFF_PN0_/D
    u_fifo.u_rd_ack_sync.stages[0]$_DFF_PN0_/D
    u_fifo.u_rd_req_sync.stages[0]$_DFF_PN0_/D
    u_fifo.u_wr_ack_sync.stages[0]$_DFF_PN0_/D
    u_fifo.u_wr_req_sync.stages[0]$_DFF_PN0_/D
    u_reset_conv.u_sync.stages[0]$_DFF_PN0_/D
    u_reset_dsp.u_sync.stages[0]$_DFF_PN0_/D
    u_reset_ring.u_sync.stages[0]$_DFF_PN0_/D
    u_reset_sys.u_sync.stages[0]$_DFF_PN0_/D
    u_ring.u_ack_sync.stages[0]$_DFF_PN0_/D
    u_ring.u_ready_sync.stages[0]$_DFF_PN0_/D
    u_ring.u_stopped_sync.stages[0]$_DFF_PN0_/D
}]

# The FIFO entries are written in clk_conv and read in clk_dsp only once the write pointer has
# passed the pointer synchronizer, so they are stable for at least four clk_dsp cycles.
set_max_delay -ignore_clock_latency 40.0 -from [get_cells {
    u_fifo.entries[0][0]$_DFFE_PP_
    u_fifo.entries[0][10]$_DFFE_PP_
    u_fifo.entries[0][11]$_DFFE_PP_
    u_fifo.entries[0][12]$_DFFE_PP_
    u_fifo.entries[0][13]$_DFFE_PP_
    u_fifo.entries[0][14]$_DFFE_PP_
    u_fifo.entries[0][15]$_DFFE_PP_
    u_fifo.entries[0][16]$_DFFE_PP_
    u_fifo.entries[0][17]$_DFFE_PP_
    u_fifo.entries[0][18]$_DFFE_PP_
    u_fifo.entries[0][19]$_DFFE_PP_
    u_fifo.entries[0][1]$_DFFE_PP_
    u_fifo.entries[0][20]$_DFFE_PP_
    u_fifo.entries[0][21]$_DFFE_PP_
    u_fifo.entries[0][22]$_DFFE_PP_
    u_fifo.entries[0][23]$_DFFE_PP_
    u_fifo.entries[0][24]$_DFFE_PP_
    u_fifo.entries[0][25]$_DFFE_PP_
    u_fifo.entries[0][26]$_DFFE_PP_
    u_fifo.entries[0][27]$_DFFE_PP_
    u_fifo.entries[0][28]$_DFFE_PP_
    u_fifo.entries[0][29]$_DFFE_PP_
    u_fifo.entries[0][2]$_DFFE_PP_
    u_fifo.entries[0][30]$_DFFE_PP_
    u_fifo.entries[0][31]$_DFFE_PP_
    u_fifo.entries[0][32]$_DFFE_PP_
    u_fifo.entries[0][33]$_DFFE_PP_
    u_fifo.entries[0][34]$_DFFE_PP_
    u_fifo.entries[0][35]$_DFFE_PP_
    u_fifo.entries[0][36]$_DFFE_PP_
    u_fifo.entries[0][37]$_DFFE_PP_
    u_fifo.entries[0][38]$_DFFE_PP_
    u_fifo.entries[0][39]$_DFFE_PP_
    u_fifo.entries[0][3]$_DFFE_PP_
    u_fifo.entries[0][40]$_DFFE_PP_
    u_fifo.entries[0][41]$_DFFE_PP_
    u_fifo.entries[0][42]$_DFFE_PP_
    u_fifo.entries[0][43]$_DFFE_PP_
    u_fifo.entries[0][44]$_DFFE_PP_
    u_fifo.entries[0][45]$_DFFE_PP_
    u_fifo.entries[0][46]$_DFFE_PP_
    u_fifo.entries[0][47]$_DFFE_PP_
    u_fifo.entries[0][48]$_DFFE_PP_
    u_fifo.entries[0][49]$_DFFE_PP_
    u_fifo.entries[0][4]$_DFFE_PP_
    u_fifo.entries[0][50]$_DFFE_PP_
    u_fifo.entries[0][51]$_DFFE_PP_
    u_fifo.entries[0][52]$_DFFE_PP_
    u_fifo.entries[0][53]$_DFFE_PP_
    u_fifo.entries[0][54]$_DFFE_PP_
    u_fifo.entries[0][55]$_DFFE_PP_
    u_fifo.entries[0][56]$_DFFE_PP_
    u_fifo.entries[0][57]$_DFFE_PP_
    u_fifo.entries[0][58]$_DFFE_PP_
    u_fifo.entries[0][59]$_DFFE_PP_
    u_fifo.entries[0][5]$_DFFE_PP_
    u_fifo.entries[0][60]$_DFFE_PP_
    u_fifo.entries[0][61]$_DFFE_PP_
    u_fifo.entries[0][62]$_DFFE_PP_
    u_fifo.entries[0][63]$_DFFE_PP_
    u_fifo.entries[0][64]$_DFFE_PP_
    u_fifo.entries[0][65]$_DFFE_PP_
    u_fifo.entries[0][66]$_DFFE_PP_
    u_fifo.entries[0][67]$_DFFE_PP_
    u_fifo.entries[0][68]$_DFFE_PP_
    u_fifo.entries[0][69]$_DFFE_PP_
    u_fifo.entries[0][6]$_DFFE_PP_
    u_fifo.entries[0][70]$_DFFE_PP_
    u_fifo.entries[0][71]$_DFFE_PP_
    u_fifo.entries[0][72]$_DFFE_PP_
    u_fifo.entries[0][73]$_DFFE_PP_
    u_fifo.entries[0][74]$_DFFE_PP_
    u_fifo.entries[0][75]$_DFFE_PP_
    u_fifo.entries[0][76]$_DFFE_PP_
    u_fifo.entries[0][77]$_DFFE_PP_
    u_fifo.entries[0][78]$_DFFE_PP_
    u_fifo.entries[0][79]$_DFFE_PP_
    u_fifo.entries[0][7]$_DFFE_PP_
    u_fifo.entries[0][80]$_DFFE_PP_
    u_fifo.entries[0][8]$_DFFE_PP_
    u_fifo.entries[0][9]$_DFFE_PP_
    u_fifo.entries[1][0]$_DFFE_PP_
    u_fifo.entries[1][10]$_DFFE_PP_
    u_fifo.entries[1][11]$_DFFE_PP_
    u_fifo.entries[1][12]$_DFFE_PP_
    u_fifo.entries[1][13]$_DFFE_PP_
    u_fifo.entries[1][14]$_DFFE_PP_
    u_fifo.entries[1][15]$_DFFE_PP_
    u_fifo.entries[1][16]$_DFFE_PP_
    u_fifo.entries[1][17]$_DFFE_PP_
    u_fifo.entries[1][18]$_DFFE_PP_
    u_fifo.entries[1][19]$_DFFE_PP_
    u_fifo.entries[1][1]$_DFFE_PP_
    u_fifo.entries[1][20]$_DFFE_PP_
    u_fifo.entries[1][21]$_DFFE_PP_
    u_fifo.entries[1][22]$_DFFE_PP_
    u_fifo.entries[1][23]$_DFFE_PP_
    u_fifo.entries[1][24]$_DFFE_PP_
    u_fifo.entries[1][25]$_DFFE_PP_
    u_fifo.entries[1][26]$_DFFE_PP_
    u_fifo.entries[1][27]$_DFFE_PP_
    u_fifo.entries[1][28]$_DFFE_PP_
    u_fifo.entries[1][29]$_DFFE_PP_
    u_fifo.entries[1][2]$_DFFE_PP_
    u_fifo.entries[1][30]$_DFFE_PP_
    u_fifo.entries[1][31]$_DFFE_PP_
    u_fifo.entries[1][32]$_DFFE_PP_
    u_fifo.entries[1][33]$_DFFE_PP_
    u_fifo.entries[1][34]$_DFFE_PP_
    u_fifo.entries[1][35]$_DFFE_PP_
    u_fifo.entries[1][36]$_DFFE_PP_
    u_fifo.entries[1][37]$_DFFE_PP_
    u_fifo.entries[1][38]$_DFFE_PP_
    u_fifo.entries[1][39]$_DFFE_PP_
    u_fifo.entries[1][3]$_DFFE_PP_
    u_fifo.entries[1][40]$_DFFE_PP_
    u_fifo.entries[1][41]$_DFFE_PP_
    u_fifo.entries[1][42]$_DFFE_PP_
    u_fifo.entries[1][43]$_DFFE_PP_
    u_fifo.entries[1][44]$_DFFE_PP_
    u_fifo.entries[1][45]$_DFFE_PP_
    u_fifo.entries[1][46]$_DFFE_PP_
    u_fifo.entries[1][47]$_DFFE_PP_
    u_fifo.entries[1][48]$_DFFE_PP_
    u_fifo.entries[1][49]$_DFFE_PP_
    u_fifo.entries[1][4]$_DFFE_PP_
    u_fifo.entries[1][50]$_DFFE_PP_
    u_fifo.entries[1][51]$_DFFE_PP_
    u_fifo.entries[1][52]$_DFFE_PP_
    u_fifo.entries[1][53]$_DFFE_PP_
    u_fifo.entries[1][54]$_DFFE_PP_
    u_fifo.entries[1][55]$_DFFE_PP_
    u_fifo.entries[1][56]$_DFFE_PP_
    u_fifo.entries[1][57]$_DFFE_PP_
    u_fifo.entries[1][58]$_DFFE_PP_
    u_fifo.entries[1][59]$_DFFE_PP_
    u_fifo.entries[1][5]$_DFFE_PP_
    u_fifo.entries[1][60]$_DFFE_PP_
    u_fifo.entries[1][61]$_DFFE_PP_
    u_fifo.entries[1][62]$_DFFE_PP_
    u_fifo.entries[1][63]$_DFFE_PP_
    u_fifo.entries[1][64]$_DFFE_PP_
    u_fifo.entries[1][65]$_DFFE_PP_
    u_fifo.entries[1][66]$_DFFE_PP_
    u_fifo.entries[1][67]$_DFFE_PP_
    u_fifo.entries[1][68]$_DFFE_PP_
    u_fifo.entries[1][69]$_DFFE_PP_
    u_fifo.entries[1][6]$_DFFE_PP_
    u_fifo.entries[1][70]$_DFFE_PP_
    u_fifo.entries[1][71]$_DFFE_PP_
    u_fifo.entries[1][72]$_DFFE_PP_
    u_fifo.entries[1][73]$_DFFE_PP_
    u_fifo.entries[1][74]$_DFFE_PP_
    u_fifo.entries[1][75]$_DFFE_PP_
    u_fifo.entries[1][76]$_DFFE_PP_
    u_fifo.entries[1][77]$_DFFE_PP_
    u_fifo.entries[1][78]$_DFFE_PP_
    u_fifo.entries[1][79]$_DFFE_PP_
    u_fifo.entries[1][7]$_DFFE_PP_
    u_fifo.entries[1][80]$_DFFE_PP_
    u_fifo.entries[1][8]$_DFFE_PP_
    u_fifo.entries[1][9]$_DFFE_PP_
    u_fifo.entries[2][0]$_DFFE_PP_
    u_fifo.entries[2][10]$_DFFE_PP_
    u_fifo.entries[2][11]$_DFFE_PP_
    u_fifo.entries[2][12]$_DFFE_PP_
    u_fifo.entries[2][13]$_DFFE_PP_
    u_fifo.entries[2][14]$_DFFE_PP_
    u_fifo.entries[2][15]$_DFFE_PP_
    u_fifo.entries[2][16]$_DFFE_PP_
    u_fifo.entries[2][17]$_DFFE_PP_
    u_fifo.entries[2][18]$_DFFE_PP_
    u_fifo.entries[2][19]$_DFFE_PP_
    u_fifo.entries[2][1]$_DFFE_PP_
    u_fifo.entries[2][20]$_DFFE_PP_
    u_fifo.entries[2][21]$_DFFE_PP_
    u_fifo.entries[2][22]$_DFFE_PP_
    u_fifo.entries[2][23]$_DFFE_PP_
    u_fifo.entries[2][24]$_DFFE_PP_
    u_fifo.entries[2][25]$_DFFE_PP_
    u_fifo.entries[2][26]$_DFFE_PP_
    u_fifo.entries[2][27]$_DFFE_PP_
    u_fifo.entries[2][28]$_DFFE_PP_
    u_fifo.entries[2][29]$_DFFE_PP_
    u_fifo.entries[2][2]$_DFFE_PP_
    u_fifo.entries[2][30]$_DFFE_PP_
    u_fifo.entries[2][31]$_DFFE_PP_
    u_fifo.entries[2][32]$_DFFE_PP_
    u_fifo.entries[2][33]$_DFFE_PP_
    u_fifo.entries[2][34]$_DFFE_PP_
    u_fifo.entries[2][35]$_DFFE_PP_
    u_fifo.entries[2][36]$_DFFE_PP_
    u_fifo.entries[2][37]$_DFFE_PP_
    u_fifo.entries[2][38]$_DFFE_PP_
    u_fifo.entries[2][39]$_DFFE_PP_
    u_fifo.entries[2][3]$_DFFE_PP_
    u_fifo.entries[2][40]$_DFFE_PP_
    u_fifo.entries[2][41]$_DFFE_PP_
    u_fifo.entries[2][42]$_DFFE_PP_
    u_fifo.entries[2][43]$_DFFE_PP_
    u_fifo.entries[2][44]$_DFFE_PP_
    u_fifo.entries[2][45]$_DFFE_PP_
    u_fifo.entries[2][46]$_DFFE_PP_
    u_fifo.entries[2][47]$_DFFE_PP_
    u_fifo.entries[2][48]$_DFFE_PP_
    u_fifo.entries[2][49]$_DFFE_PP_
    u_fifo.entries[2][4]$_DFFE_PP_
    u_fifo.entries[2][50]$_DFFE_PP_
    u_fifo.entries[2][51]$_DFFE_PP_
    u_fifo.entries[2][52]$_DFFE_PP_
    u_fifo.entries[2][53]$_DFFE_PP_
    u_fifo.entries[2][54]$_DFFE_PP_
    u_fifo.entries[2][55]$_DFFE_PP_
    u_fifo.entries[2][56]$_DFFE_PP_
    u_fifo.entries[2][57]$_DFFE_PP_
    u_fifo.entries[2][58]$_DFFE_PP_
    u_fifo.entries[2][59]$_DFFE_PP_
    u_fifo.entries[2][5]$_DFFE_PP_
    u_fifo.entries[2][60]$_DFFE_PP_
    u_fifo.entries[2][61]$_DFFE_PP_
    u_fifo.entries[2][62]$_DFFE_PP_
    u_fifo.entries[2][63]$_DFFE_PP_
    u_fifo.entries[2][64]$_DFFE_PP_
    u_fifo.entries[2][65]$_DFFE_PP_
    u_fifo.entries[2][66]$_DFFE_PP_
    u_fifo.entries[2][67]$_DFFE_PP_
    u_fifo.entries[2][68]$_DFFE_PP_
    u_fifo.entries[2][69]$_DFFE_PP_
    u_fifo.entries[2][6]$_DFFE_PP_
    u_fifo.entries[2][70]$_DFFE_PP_
    u_fifo.entries[2][71]$_DFFE_PP_
    u_fifo.entries[2][72]$_DFFE_PP_
    u_fifo.entries[2][73]$_DFFE_PP_
    u_fifo.entries[2][74]$_DFFE_PP_
    u_fifo.entries[2][75]$_DFFE_PP_
    u_fifo.entries[2][76]$_DFFE_PP_
    u_fifo.entries[2][77]$_DFFE_PP_
    u_fifo.entries[2][78]$_DFFE_PP_
    u_fifo.entries[2][79]$_DFFE_PP_
    u_fifo.entries[2][7]$_DFFE_PP_
    u_fifo.entries[2][80]$_DFFE_PP_
    u_fifo.entries[2][8]$_DFFE_PP_
    u_fifo.entries[2][9]$_DFFE_PP_
    u_fifo.entries[3][0]$_DFFE_PP_
    u_fifo.entries[3][10]$_DFFE_PP_
    u_fifo.entries[3][11]$_DFFE_PP_
    u_fifo.entries[3][12]$_DFFE_PP_
    u_fifo.entries[3][13]$_DFFE_PP_
    u_fifo.entries[3][14]$_DFFE_PP_
    u_fifo.entries[3][15]$_DFFE_PP_
    u_fifo.entries[3][16]$_DFFE_PP_
    u_fifo.entries[3][17]$_DFFE_PP_
    u_fifo.entries[3][18]$_DFFE_PP_
    u_fifo.entries[3][19]$_DFFE_PP_
    u_fifo.entries[3][1]$_DFFE_PP_
    u_fifo.entries[3][20]$_DFFE_PP_
    u_fifo.entries[3][21]$_DFFE_PP_
    u_fifo.entries[3][22]$_DFFE_PP_
    u_fifo.entries[3][23]$_DFFE_PP_
    u_fifo.entries[3][24]$_DFFE_PP_
    u_fifo.entries[3][25]$_DFFE_PP_
    u_fifo.entries[3][26]$_DFFE_PP_
    u_fifo.entries[3][27]$_DFFE_PP_
    u_fifo.entries[3][28]$_DFFE_PP_
    u_fifo.entries[3][29]$_DFFE_PP_
    u_fifo.entries[3][2]$_DFFE_PP_
    u_fifo.entries[3][30]$_DFFE_PP_
    u_fifo.entries[3][31]$_DFFE_PP_
    u_fifo.entries[3][32]$_DFFE_PP_
    u_fifo.entries[3][33]$_DFFE_PP_
    u_fifo.entries[3][34]$_DFFE_PP_
    u_fifo.entries[3][35]$_DFFE_PP_
    u_fifo.entries[3][36]$_DFFE_PP_
    u_fifo.entries[3][37]$_DFFE_PP_
    u_fifo.entries[3][38]$_DFFE_PP_
    u_fifo.entries[3][39]$_DFFE_PP_
    u_fifo.entries[3][3]$_DFFE_PP_
    u_fifo.entries[3][40]$_DFFE_PP_
    u_fifo.entries[3][41]$_DFFE_PP_
    u_fifo.entries[3][42]$_DFFE_PP_
    u_fifo.entries[3][43]$_DFFE_PP_
    u_fifo.entries[3][44]$_DFFE_PP_
    u_fifo.entries[3][45]$_DFFE_PP_
    u_fifo.entries[3][46]$_DFFE_PP_
    u_fifo.entries[3][47]$_DFFE_PP_
    u_fifo.entries[3][48]$_DFFE_PP_
    u_fifo.entries[3][49]$_DFFE_PP_
    u_fifo.entries[3][4]$_DFFE_PP_
    u_fifo.entries[3][50]$_DFFE_PP_
    u_fifo.entries[3][51]$_DFFE_PP_
    u_fifo.entries[3][52]$_DFFE_PP_
    u_fifo.entries[3][53]$_DFFE_PP_
    u_fifo.entries[3][54]$_DFFE_PP_
    u_fifo.entries[3][55]$_DFFE_PP_
    u_fifo.entries[3][56]$_DFFE_PP_
    u_fifo.entries[3][57]$_DFFE_PP_
    u_fifo.entries[3][58]$_DFFE_PP_
    u_fifo.entries[3][59]$_DFFE_PP_
    u_fifo.entries[3][5]$_DFFE_PP_
    u_fifo.entries[3][60]$_DFFE_PP_
    u_fifo.entries[3][61]$_DFFE_PP_
    u_fifo.entries[3][62]$_DFFE_PP_
    u_fifo.entries[3][63]$_DFFE_PP_
    u_fifo.entries[3][64]$_DFFE_PP_
    u_fifo.entries[3][65]$_DFFE_PP_
    u_fifo.entries[3][66]$_DFFE_PP_
    u_fifo.entries[3][67]$_DFFE_PP_
    u_fifo.entries[3][68]$_DFFE_PP_
    u_fifo.entries[3][69]$_DFFE_PP_
    u_fifo.entries[3][6]$_DFFE_PP_
    u_fifo.entries[3][70]$_DFFE_PP_
    u_fifo.entries[3][71]$_DFFE_PP_
    u_fifo.entries[3][72]$_DFFE_PP_
    u_fifo.entries[3][73]$_DFFE_PP_
    u_fifo.entries[3][74]$_DFFE_PP_
    u_fifo.entries[3][75]$_DFFE_PP_
    u_fifo.entries[3][76]$_DFFE_PP_
    u_fifo.entries[3][77]$_DFFE_PP_
    u_fifo.entries[3][78]$_DFFE_PP_
    u_fifo.entries[3][79]$_DFFE_PP_
    u_fifo.entries[3][7]$_DFFE_PP_
    u_fifo.entries[3][80]$_DFFE_PP_
    u_fifo.entries[3][8]$_DFFE_PP_
    u_fifo.entries[3][9]$_DFFE_PP_
}] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_cells {
    u_fifo.entries[0][0]$_DFFE_PP_
    u_fifo.entries[0][10]$_DFFE_PP_
    u_fifo.entries[0][11]$_DFFE_PP_
    u_fifo.entries[0][12]$_DFFE_PP_
    u_fifo.entries[0][13]$_DFFE_PP_
    u_fifo.entries[0][14]$_DFFE_PP_
    u_fifo.entries[0][15]$_DFFE_PP_
    u_fifo.entries[0][16]$_DFFE_PP_
    u_fifo.entries[0][17]$_DFFE_PP_
    u_fifo.entries[0][18]$_DFFE_PP_
    u_fifo.entries[0][19]$_DFFE_PP_
    u_fifo.entries[0][1]$_DFFE_PP_
    u_fifo.entries[0][20]$_DFFE_PP_
    u_fifo.entries[0][21]$_DFFE_PP_
    u_fifo.entries[0][22]$_DFFE_PP_
    u_fifo.entries[0][23]$_DFFE_PP_
    u_fifo.entries[0][24]$_DFFE_PP_
    u_fifo.entries[0][25]$_DFFE_PP_
    u_fifo.entries[0][26]$_DFFE_PP_
    u_fifo.entries[0][27]$_DFFE_PP_
    u_fifo.entries[0][28]$_DFFE_PP_
    u_fifo.entries[0][29]$_DFFE_PP_
    u_fifo.entries[0][2]$_DFFE_PP_
    u_fifo.entries[0][30]$_DFFE_PP_
    u_fifo.entries[0][31]$_DFFE_PP_
    u_fifo.entries[0][32]$_DFFE_PP_
    u_fifo.entries[0][33]$_DFFE_PP_
    u_fifo.entries[0][34]$_DFFE_PP_
    u_fifo.entries[0][35]$_DFFE_PP_
    u_fifo.entries[0][36]$_DFFE_PP_
    u_fifo.entries[0][37]$_DFFE_PP_
    u_fifo.entries[0][38]$_DFFE_PP_
    u_fifo.entries[0][39]$_DFFE_PP_
    u_fifo.entries[0][3]$_DFFE_PP_
    u_fifo.entries[0][40]$_DFFE_PP_
    u_fifo.entries[0][41]$_DFFE_PP_
    u_fifo.entries[0][42]$_DFFE_PP_
    u_fifo.entries[0][43]$_DFFE_PP_
    u_fifo.entries[0][44]$_DFFE_PP_
    u_fifo.entries[0][45]$_DFFE_PP_
    u_fifo.entries[0][46]$_DFFE_PP_
    u_fifo.entries[0][47]$_DFFE_PP_
    u_fifo.entries[0][48]$_DFFE_PP_
    u_fifo.entries[0][49]$_DFFE_PP_
    u_fifo.entries[0][4]$_DFFE_PP_
    u_fifo.entries[0][50]$_DFFE_PP_
    u_fifo.entries[0][51]$_DFFE_PP_
    u_fifo.entries[0][52]$_DFFE_PP_
    u_fifo.entries[0][53]$_DFFE_PP_
    u_fifo.entries[0][54]$_DFFE_PP_
    u_fifo.entries[0][55]$_DFFE_PP_
    u_fifo.entries[0][56]$_DFFE_PP_
    u_fifo.entries[0][57]$_DFFE_PP_
    u_fifo.entries[0][58]$_DFFE_PP_
    u_fifo.entries[0][59]$_DFFE_PP_
    u_fifo.entries[0][5]$_DFFE_PP_
    u_fifo.entries[0][60]$_DFFE_PP_
    u_fifo.entries[0][61]$_DFFE_PP_
    u_fifo.entries[0][62]$_DFFE_PP_
    u_fifo.entries[0][63]$_DFFE_PP_
    u_fifo.entries[0][64]$_DFFE_PP_
    u_fifo.entries[0][65]$_DFFE_PP_
    u_fifo.entries[0][66]$_DFFE_PP_
    u_fifo.entries[0][67]$_DFFE_PP_
    u_fifo.entries[0][68]$_DFFE_PP_
    u_fifo.entries[0][69]$_DFFE_PP_
    u_fifo.entries[0][6]$_DFFE_PP_
    u_fifo.entries[0][70]$_DFFE_PP_
    u_fifo.entries[0][71]$_DFFE_PP_
    u_fifo.entries[0][72]$_DFFE_PP_
    u_fifo.entries[0][73]$_DFFE_PP_
    u_fifo.entries[0][74]$_DFFE_PP_
    u_fifo.entries[0][75]$_DFFE_PP_
    u_fifo.entries[0][76]$_DFFE_PP_
    u_fifo.entries[0][77]$_DFFE_PP_
    u_fifo.entries[0][78]$_DFFE_PP_
    u_fifo.entries[0][79]$_DFFE_PP_
    u_fifo.entries[0][7]$_DFFE_PP_
    u_fifo.entries[0][80]$_DFFE_PP_
    u_fifo.entries[0][8]$_DFFE_PP_
    u_fifo.entries[0][9]$_DFFE_PP_
    u_fifo.entries[1][0]$_DFFE_PP_
    u_fifo.entries[1][10]$_DFFE_PP_
    u_fifo.entries[1][11]$_DFFE_PP_
    u_fifo.entries[1][12]$_DFFE_PP_
    u_fifo.entries[1][13]$_DFFE_PP_
    u_fifo.entries[1][14]$_DFFE_PP_
    u_fifo.entries[1][15]$_DFFE_PP_
    u_fifo.entries[1][16]$_DFFE_PP_
    u_fifo.entries[1][17]$_DFFE_PP_
    u_fifo.entries[1][18]$_DFFE_PP_
    u_fifo.entries[1][19]$_DFFE_PP_
    u_fifo.entries[1][1]$_DFFE_PP_
    u_fifo.entries[1][20]$_DFFE_PP_
    u_fifo.entries[1][21]$_DFFE_PP_
    u_fifo.entries[1][22]$_DFFE_PP_
    u_fifo.entries[1][23]$_DFFE_PP_
    u_fifo.entries[1][24]$_DFFE_PP_
    u_fifo.entries[1][25]$_DFFE_PP_
    u_fifo.entries[1][26]$_DFFE_PP_
    u_fifo.entries[1][27]$_DFFE_PP_
    u_fifo.entries[1][28]$_DFFE_PP_
    u_fifo.entries[1][29]$_DFFE_PP_
    u_fifo.entries[1][2]$_DFFE_PP_
    u_fifo.entries[1][30]$_DFFE_PP_
    u_fifo.entries[1][31]$_DFFE_PP_
    u_fifo.entries[1][32]$_DFFE_PP_
    u_fifo.entries[1][33]$_DFFE_PP_
    u_fifo.entries[1][34]$_DFFE_PP_
    u_fifo.entries[1][35]$_DFFE_PP_
    u_fifo.entries[1][36]$_DFFE_PP_
    u_fifo.entries[1][37]$_DFFE_PP_
    u_fifo.entries[1][38]$_DFFE_PP_
    u_fifo.entries[1][39]$_DFFE_PP_
    u_fifo.entries[1][3]$_DFFE_PP_
    u_fifo.entries[1][40]$_DFFE_PP_
    u_fifo.entries[1][41]$_DFFE_PP_
    u_fifo.entries[1][42]$_DFFE_PP_
    u_fifo.entries[1][43]$_DFFE_PP_
    u_fifo.entries[1][44]$_DFFE_PP_
    u_fifo.entries[1][45]$_DFFE_PP_
    u_fifo.entries[1][46]$_DFFE_PP_
    u_fifo.entries[1][47]$_DFFE_PP_
    u_fifo.entries[1][48]$_DFFE_PP_
    u_fifo.entries[1][49]$_DFFE_PP_
    u_fifo.entries[1][4]$_DFFE_PP_
    u_fifo.entries[1][50]$_DFFE_PP_
    u_fifo.entries[1][51]$_DFFE_PP_
    u_fifo.entries[1][52]$_DFFE_PP_
    u_fifo.entries[1][53]$_DFFE_PP_
    u_fifo.entries[1][54]$_DFFE_PP_
    u_fifo.entries[1][55]$_DFFE_PP_
    u_fifo.entries[1][56]$_DFFE_PP_
    u_fifo.entries[1][57]$_DFFE_PP_
    u_fifo.entries[1][58]$_DFFE_PP_
    u_fifo.entries[1][59]$_DFFE_PP_
    u_fifo.entries[1][5]$_DFFE_PP_
    u_fifo.entries[1][60]$_DFFE_PP_
    u_fifo.entries[1][61]$_DFFE_PP_
    u_fifo.entries[1][62]$_DFFE_PP_
    u_fifo.entries[1][63]$_DFFE_PP_
    u_fifo.entries[1][64]$_DFFE_PP_
    u_fifo.entries[1][65]$_DFFE_PP_
    u_fifo.entries[1][66]$_DFFE_PP_
    u_fifo.entries[1][67]$_DFFE_PP_
    u_fifo.entries[1][68]$_DFFE_PP_
    u_fifo.entries[1][69]$_DFFE_PP_
    u_fifo.entries[1][6]$_DFFE_PP_
    u_fifo.entries[1][70]$_DFFE_PP_
    u_fifo.entries[1][71]$_DFFE_PP_
    u_fifo.entries[1][72]$_DFFE_PP_
    u_fifo.entries[1][73]$_DFFE_PP_
    u_fifo.entries[1][74]$_DFFE_PP_
    u_fifo.entries[1][75]$_DFFE_PP_
    u_fifo.entries[1][76]$_DFFE_PP_
    u_fifo.entries[1][77]$_DFFE_PP_
    u_fifo.entries[1][78]$_DFFE_PP_
    u_fifo.entries[1][79]$_DFFE_PP_
    u_fifo.entries[1][7]$_DFFE_PP_
    u_fifo.entries[1][80]$_DFFE_PP_
    u_fifo.entries[1][8]$_DFFE_PP_
    u_fifo.entries[1][9]$_DFFE_PP_
    u_fifo.entries[2][0]$_DFFE_PP_
    u_fifo.entries[2][10]$_DFFE_PP_
    u_fifo.entries[2][11]$_DFFE_PP_
    u_fifo.entries[2][12]$_DFFE_PP_
    u_fifo.entries[2][13]$_DFFE_PP_
    u_fifo.entries[2][14]$_DFFE_PP_
    u_fifo.entries[2][15]$_DFFE_PP_
    u_fifo.entries[2][16]$_DFFE_PP_
    u_fifo.entries[2][17]$_DFFE_PP_
    u_fifo.entries[2][18]$_DFFE_PP_
    u_fifo.entries[2][19]$_DFFE_PP_
    u_fifo.entries[2][1]$_DFFE_PP_
    u_fifo.entries[2][20]$_DFFE_PP_
    u_fifo.entries[2][21]$_DFFE_PP_
    u_fifo.entries[2][22]$_DFFE_PP_
    u_fifo.entries[2][23]$_DFFE_PP_
    u_fifo.entries[2][24]$_DFFE_PP_
    u_fifo.entries[2][25]$_DFFE_PP_
    u_fifo.entries[2][26]$_DFFE_PP_
    u_fifo.entries[2][27]$_DFFE_PP_
    u_fifo.entries[2][28]$_DFFE_PP_
    u_fifo.entries[2][29]$_DFFE_PP_
    u_fifo.entries[2][2]$_DFFE_PP_
    u_fifo.entries[2][30]$_DFFE_PP_
    u_fifo.entries[2][31]$_DFFE_PP_
    u_fifo.entries[2][32]$_DFFE_PP_
    u_fifo.entries[2][33]$_DFFE_PP_
    u_fifo.entries[2][34]$_DFFE_PP_
    u_fifo.entries[2][35]$_DFFE_PP_
    u_fifo.entries[2][36]$_DFFE_PP_
    u_fifo.entries[2][37]$_DFFE_PP_
    u_fifo.entries[2][38]$_DFFE_PP_
    u_fifo.entries[2][39]$_DFFE_PP_
    u_fifo.entries[2][3]$_DFFE_PP_
    u_fifo.entries[2][40]$_DFFE_PP_
    u_fifo.entries[2][41]$_DFFE_PP_
    u_fifo.entries[2][42]$_DFFE_PP_
    u_fifo.entries[2][43]$_DFFE_PP_
    u_fifo.entries[2][44]$_DFFE_PP_
    u_fifo.entries[2][45]$_DFFE_PP_
    u_fifo.entries[2][46]$_DFFE_PP_
    u_fifo.entries[2][47]$_DFFE_PP_
    u_fifo.entries[2][48]$_DFFE_PP_
    u_fifo.entries[2][49]$_DFFE_PP_
    u_fifo.entries[2][4]$_DFFE_PP_
    u_fifo.entries[2][50]$_DFFE_PP_
    u_fifo.entries[2][51]$_DFFE_PP_
    u_fifo.entries[2][52]$_DFFE_PP_
    u_fifo.entries[2][53]$_DFFE_PP_
    u_fifo.entries[2][54]$_DFFE_PP_
    u_fifo.entries[2][55]$_DFFE_PP_
    u_fifo.entries[2][56]$_DFFE_PP_
    u_fifo.entries[2][57]$_DFFE_PP_
    u_fifo.entries[2][58]$_DFFE_PP_
    u_fifo.entries[2][59]$_DFFE_PP_
    u_fifo.entries[2][5]$_DFFE_PP_
    u_fifo.entries[2][60]$_DFFE_PP_
    u_fifo.entries[2][61]$_DFFE_PP_
    u_fifo.entries[2][62]$_DFFE_PP_
    u_fifo.entries[2][63]$_DFFE_PP_
    u_fifo.entries[2][64]$_DFFE_PP_
    u_fifo.entries[2][65]$_DFFE_PP_
    u_fifo.entries[2][66]$_DFFE_PP_
    u_fifo.entries[2][67]$_DFFE_PP_
    u_fifo.entries[2][68]$_DFFE_PP_
    u_fifo.entries[2][69]$_DFFE_PP_
    u_fifo.entries[2][6]$_DFFE_PP_
    u_fifo.entries[2][70]$_DFFE_PP_
    u_fifo.entries[2][71]$_DFFE_PP_
    u_fifo.entries[2][72]$_DFFE_PP_
    u_fifo.entries[2][73]$_DFFE_PP_
    u_fifo.entries[2][74]$_DFFE_PP_
    u_fifo.entries[2][75]$_DFFE_PP_
    u_fifo.entries[2][76]$_DFFE_PP_
    u_fifo.entries[2][77]$_DFFE_PP_
    u_fifo.entries[2][78]$_DFFE_PP_
    u_fifo.entries[2][79]$_DFFE_PP_
    u_fifo.entries[2][7]$_DFFE_PP_
    u_fifo.entries[2][80]$_DFFE_PP_
    u_fifo.entries[2][8]$_DFFE_PP_
    u_fifo.entries[2][9]$_DFFE_PP_
    u_fifo.entries[3][0]$_DFFE_PP_
    u_fifo.entries[3][10]$_DFFE_PP_
    u_fifo.entries[3][11]$_DFFE_PP_
    u_fifo.entries[3][12]$_DFFE_PP_
    u_fifo.entries[3][13]$_DFFE_PP_
    u_fifo.entries[3][14]$_DFFE_PP_
    u_fifo.entries[3][15]$_DFFE_PP_
    u_fifo.entries[3][16]$_DFFE_PP_
    u_fifo.entries[3][17]$_DFFE_PP_
    u_fifo.entries[3][18]$_DFFE_PP_
    u_fifo.entries[3][19]$_DFFE_PP_
    u_fifo.entries[3][1]$_DFFE_PP_
    u_fifo.entries[3][20]$_DFFE_PP_
    u_fifo.entries[3][21]$_DFFE_PP_
    u_fifo.entries[3][22]$_DFFE_PP_
    u_fifo.entries[3][23]$_DFFE_PP_
    u_fifo.entries[3][24]$_DFFE_PP_
    u_fifo.entries[3][25]$_DFFE_PP_
    u_fifo.entries[3][26]$_DFFE_PP_
    u_fifo.entries[3][27]$_DFFE_PP_
    u_fifo.entries[3][28]$_DFFE_PP_
    u_fifo.entries[3][29]$_DFFE_PP_
    u_fifo.entries[3][2]$_DFFE_PP_
    u_fifo.entries[3][30]$_DFFE_PP_
    u_fifo.entries[3][31]$_DFFE_PP_
    u_fifo.entries[3][32]$_DFFE_PP_
    u_fifo.entries[3][33]$_DFFE_PP_
    u_fifo.entries[3][34]$_DFFE_PP_
    u_fifo.entries[3][35]$_DFFE_PP_
    u_fifo.entries[3][36]$_DFFE_PP_
    u_fifo.entries[3][37]$_DFFE_PP_
    u_fifo.entries[3][38]$_DFFE_PP_
    u_fifo.entries[3][39]$_DFFE_PP_
    u_fifo.entries[3][3]$_DFFE_PP_
    u_fifo.entries[3][40]$_DFFE_PP_
    u_fifo.entries[3][41]$_DFFE_PP_
    u_fifo.entries[3][42]$_DFFE_PP_
    u_fifo.entries[3][43]$_DFFE_PP_
    u_fifo.entries[3][44]$_DFFE_PP_
    u_fifo.entries[3][45]$_DFFE_PP_
    u_fifo.entries[3][46]$_DFFE_PP_
    u_fifo.entries[3][47]$_DFFE_PP_
    u_fifo.entries[3][48]$_DFFE_PP_
    u_fifo.entries[3][49]$_DFFE_PP_
    u_fifo.entries[3][4]$_DFFE_PP_
    u_fifo.entries[3][50]$_DFFE_PP_
    u_fifo.entries[3][51]$_DFFE_PP_
    u_fifo.entries[3][52]$_DFFE_PP_
    u_fifo.entries[3][53]$_DFFE_PP_
    u_fifo.entries[3][54]$_DFFE_PP_
    u_fifo.entries[3][55]$_DFFE_PP_
    u_fifo.entries[3][56]$_DFFE_PP_
    u_fifo.entries[3][57]$_DFFE_PP_
    u_fifo.entries[3][58]$_DFFE_PP_
    u_fifo.entries[3][59]$_DFFE_PP_
    u_fifo.entries[3][5]$_DFFE_PP_
    u_fifo.entries[3][60]$_DFFE_PP_
    u_fifo.entries[3][61]$_DFFE_PP_
    u_fifo.entries[3][62]$_DFFE_PP_
    u_fifo.entries[3][63]$_DFFE_PP_
    u_fifo.entries[3][64]$_DFFE_PP_
    u_fifo.entries[3][65]$_DFFE_PP_
    u_fifo.entries[3][66]$_DFFE_PP_
    u_fifo.entries[3][67]$_DFFE_PP_
    u_fifo.entries[3][68]$_DFFE_PP_
    u_fifo.entries[3][69]$_DFFE_PP_
    u_fifo.entries[3][6]$_DFFE_PP_
    u_fifo.entries[3][70]$_DFFE_PP_
    u_fifo.entries[3][71]$_DFFE_PP_
    u_fifo.entries[3][72]$_DFFE_PP_
    u_fifo.entries[3][73]$_DFFE_PP_
    u_fifo.entries[3][74]$_DFFE_PP_
    u_fifo.entries[3][75]$_DFFE_PP_
    u_fifo.entries[3][76]$_DFFE_PP_
    u_fifo.entries[3][77]$_DFFE_PP_
    u_fifo.entries[3][78]$_DFFE_PP_
    u_fifo.entries[3][79]$_DFFE_PP_
    u_fifo.entries[3][7]$_DFFE_PP_
    u_fifo.entries[3][80]$_DFFE_PP_
    u_fifo.entries[3][8]$_DFFE_PP_
    u_fifo.entries[3][9]$_DFFE_PP_
}] -to [get_clocks clk_dsp]

# The ring node holds type, address and data from before its request rises until the acknowledge
# has fallen, and the responder samples them only behind the request synchronizer.
set_max_delay -ignore_clock_latency 40.0 -from [get_cells {
    u_ring.req_addr[0]$_DFFE_PP_
    u_ring.req_addr[10]$_DFFE_PP_
    u_ring.req_addr[11]$_DFFE_PP_
    u_ring.req_addr[12]$_DFFE_PP_
    u_ring.req_addr[13]$_DFFE_PP_
    u_ring.req_addr[14]$_DFFE_PP_
    u_ring.req_addr[15]$_DFFE_PP_
    u_ring.req_addr[1]$_DFFE_PP_
    u_ring.req_addr[2]$_DFFE_PP_
    u_ring.req_addr[3]$_DFFE_PP_
    u_ring.req_addr[4]$_DFFE_PP_
    u_ring.req_addr[5]$_DFFE_PP_
    u_ring.req_addr[6]$_DFFE_PP_
    u_ring.req_addr[7]$_DFFE_PP_
    u_ring.req_addr[8]$_DFFE_PP_
    u_ring.req_addr[9]$_DFFE_PP_
    u_ring.req_wdata[0]$_DFFE_PP_
    u_ring.req_wdata[10]$_DFFE_PP_
    u_ring.req_wdata[11]$_DFFE_PP_
    u_ring.req_wdata[12]$_DFFE_PP_
    u_ring.req_wdata[13]$_DFFE_PP_
    u_ring.req_wdata[14]$_DFFE_PP_
    u_ring.req_wdata[15]$_DFFE_PP_
    u_ring.req_wdata[16]$_DFFE_PP_
    u_ring.req_wdata[17]$_DFFE_PP_
    u_ring.req_wdata[18]$_DFFE_PP_
    u_ring.req_wdata[19]$_DFFE_PP_
    u_ring.req_wdata[1]$_DFFE_PP_
    u_ring.req_wdata[20]$_DFFE_PP_
    u_ring.req_wdata[21]$_DFFE_PP_
    u_ring.req_wdata[22]$_DFFE_PP_
    u_ring.req_wdata[23]$_DFFE_PP_
    u_ring.req_wdata[24]$_DFFE_PP_
    u_ring.req_wdata[25]$_DFFE_PP_
    u_ring.req_wdata[26]$_DFFE_PP_
    u_ring.req_wdata[27]$_DFFE_PP_
    u_ring.req_wdata[28]$_DFFE_PP_
    u_ring.req_wdata[29]$_DFFE_PP_
    u_ring.req_wdata[2]$_DFFE_PP_
    u_ring.req_wdata[30]$_DFFE_PP_
    u_ring.req_wdata[31]$_DFFE_PP_
    u_ring.req_wdata[3]$_DFFE_PP_
    u_ring.req_wdata[4]$_DFFE_PP_
    u_ring.req_wdata[5]$_DFFE_PP_
    u_ring.req_wdata[6]$_DFFE_PP_
    u_ring.req_wdata[7]$_DFFE_PP_
    u_ring.req_wdata[8]$_DFFE_PP_
    u_ring.req_wdata[9]$_DFFE_PP_
    u_ring.req_write$_DFFE_PP_
}] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_cells {
    u_ring.req_addr[0]$_DFFE_PP_
    u_ring.req_addr[10]$_DFFE_PP_
    u_ring.req_addr[11]$_DFFE_PP_
    u_ring.req_addr[12]$_DFFE_PP_
    u_ring.req_addr[13]$_DFFE_PP_
    u_ring.req_addr[14]$_DFFE_PP_
    u_ring.req_addr[15]$_DFFE_PP_
    u_ring.req_addr[1]$_DFFE_PP_
    u_ring.req_addr[2]$_DFFE_PP_
    u_ring.req_addr[3]$_DFFE_PP_
    u_ring.req_addr[4]$_DFFE_PP_
    u_ring.req_addr[5]$_DFFE_PP_
    u_ring.req_addr[6]$_DFFE_PP_
    u_ring.req_addr[7]$_DFFE_PP_
    u_ring.req_addr[8]$_DFFE_PP_
    u_ring.req_addr[9]$_DFFE_PP_
    u_ring.req_wdata[0]$_DFFE_PP_
    u_ring.req_wdata[10]$_DFFE_PP_
    u_ring.req_wdata[11]$_DFFE_PP_
    u_ring.req_wdata[12]$_DFFE_PP_
    u_ring.req_wdata[13]$_DFFE_PP_
    u_ring.req_wdata[14]$_DFFE_PP_
    u_ring.req_wdata[15]$_DFFE_PP_
    u_ring.req_wdata[16]$_DFFE_PP_
    u_ring.req_wdata[17]$_DFFE_PP_
    u_ring.req_wdata[18]$_DFFE_PP_
    u_ring.req_wdata[19]$_DFFE_PP_
    u_ring.req_wdata[1]$_DFFE_PP_
    u_ring.req_wdata[20]$_DFFE_PP_
    u_ring.req_wdata[21]$_DFFE_PP_
    u_ring.req_wdata[22]$_DFFE_PP_
    u_ring.req_wdata[23]$_DFFE_PP_
    u_ring.req_wdata[24]$_DFFE_PP_
    u_ring.req_wdata[25]$_DFFE_PP_
    u_ring.req_wdata[26]$_DFFE_PP_
    u_ring.req_wdata[27]$_DFFE_PP_
    u_ring.req_wdata[28]$_DFFE_PP_
    u_ring.req_wdata[29]$_DFFE_PP_
    u_ring.req_wdata[2]$_DFFE_PP_
    u_ring.req_wdata[30]$_DFFE_PP_
    u_ring.req_wdata[31]$_DFFE_PP_
    u_ring.req_wdata[3]$_DFFE_PP_
    u_ring.req_wdata[4]$_DFFE_PP_
    u_ring.req_wdata[5]$_DFFE_PP_
    u_ring.req_wdata[6]$_DFFE_PP_
    u_ring.req_wdata[7]$_DFFE_PP_
    u_ring.req_wdata[8]$_DFFE_PP_
    u_ring.req_wdata[9]$_DFFE_PP_
    u_ring.req_write$_DFFE_PP_
}] -to [get_clocks clk_dsp]

# The responder holds status and read data until the request falls, and the ring node samples
# them only behind the acknowledge synchronizer.
set_max_delay -ignore_clock_latency 40.0 -from [get_cells {
    u_clock.ring_rdata[0]$_SDFFCE_PP0P_
    u_clock.ring_rdata[10]$_SDFFCE_PP0P_
    u_clock.ring_rdata[11]$_SDFFCE_PP0P_
    u_clock.ring_rdata[12]$_SDFFCE_PP0P_
    u_clock.ring_rdata[13]$_SDFFCE_PP0P_
    u_clock.ring_rdata[14]$_SDFFCE_PP0P_
    u_clock.ring_rdata[15]$_SDFFCE_PP0P_
    u_clock.ring_rdata[16]$_SDFFCE_PP0P_
    u_clock.ring_rdata[17]$_SDFFCE_PP0P_
    u_clock.ring_rdata[18]$_SDFFCE_PP0P_
    u_clock.ring_rdata[19]$_SDFFCE_PP0P_
    u_clock.ring_rdata[1]$_SDFFCE_PP0P_
    u_clock.ring_rdata[20]$_SDFFCE_PP0P_
    u_clock.ring_rdata[21]$_SDFFCE_PP0P_
    u_clock.ring_rdata[22]$_SDFFCE_PP0P_
    u_clock.ring_rdata[23]$_SDFFCE_PP0P_
    u_clock.ring_rdata[24]$_SDFFCE_PP0P_
    u_clock.ring_rdata[25]$_SDFFCE_PP0P_
    u_clock.ring_rdata[26]$_SDFFCE_PP0P_
    u_clock.ring_rdata[27]$_SDFFCE_PP0P_
    u_clock.ring_rdata[28]$_SDFFCE_PP0P_
    u_clock.ring_rdata[29]$_SDFFCE_PP0P_
    u_clock.ring_rdata[2]$_SDFFCE_PP0P_
    u_clock.ring_rdata[30]$_SDFFCE_PP0P_
    u_clock.ring_rdata[31]$_SDFFCE_PP0P_
    u_clock.ring_rdata[3]$_SDFFCE_PP0P_
    u_clock.ring_rdata[4]$_SDFFCE_PP0P_
    u_clock.ring_rdata[5]$_SDFFCE_PP0P_
    u_clock.ring_rdata[6]$_SDFFCE_PP0P_
    u_clock.ring_rdata[7]$_SDFFCE_PP0P_
    u_clock.ring_rdata[8]$_SDFFCE_PP0P_
    u_clock.ring_rdata[9]$_SDFFCE_PP0P_
    u_clock.ring_status[0]$_SDFFCE_PP1P_
    u_clock.ring_status[1]$_SDFFCE_PP0P_
}] -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells {
    u_clock.ring_rdata[0]$_SDFFCE_PP0P_
    u_clock.ring_rdata[10]$_SDFFCE_PP0P_
    u_clock.ring_rdata[11]$_SDFFCE_PP0P_
    u_clock.ring_rdata[12]$_SDFFCE_PP0P_
    u_clock.ring_rdata[13]$_SDFFCE_PP0P_
    u_clock.ring_rdata[14]$_SDFFCE_PP0P_
    u_clock.ring_rdata[15]$_SDFFCE_PP0P_
    u_clock.ring_rdata[16]$_SDFFCE_PP0P_
    u_clock.ring_rdata[17]$_SDFFCE_PP0P_
    u_clock.ring_rdata[18]$_SDFFCE_PP0P_
    u_clock.ring_rdata[19]$_SDFFCE_PP0P_
    u_clock.ring_rdata[1]$_SDFFCE_PP0P_
    u_clock.ring_rdata[20]$_SDFFCE_PP0P_
    u_clock.ring_rdata[21]$_SDFFCE_PP0P_
    u_clock.ring_rdata[22]$_SDFFCE_PP0P_
    u_clock.ring_rdata[23]$_SDFFCE_PP0P_
    u_clock.ring_rdata[24]$_SDFFCE_PP0P_
    u_clock.ring_rdata[25]$_SDFFCE_PP0P_
    u_clock.ring_rdata[26]$_SDFFCE_PP0P_
    u_clock.ring_rdata[27]$_SDFFCE_PP0P_
    u_clock.ring_rdata[28]$_SDFFCE_PP0P_
    u_clock.ring_rdata[29]$_SDFFCE_PP0P_
    u_clock.ring_rdata[2]$_SDFFCE_PP0P_
    u_clock.ring_rdata[30]$_SDFFCE_PP0P_
    u_clock.ring_rdata[31]$_SDFFCE_PP0P_
    u_clock.ring_rdata[3]$_SDFFCE_PP0P_
    u_clock.ring_rdata[4]$_SDFFCE_PP0P_
    u_clock.ring_rdata[5]$_SDFFCE_PP0P_
    u_clock.ring_rdata[6]$_SDFFCE_PP0P_
    u_clock.ring_rdata[7]$_SDFFCE_PP0P_
    u_clock.ring_rdata[8]$_SDFFCE_PP0P_
    u_clock.ring_rdata[9]$_SDFFCE_PP0P_
    u_clock.ring_status[0]$_SDFFCE_PP1P_
    u_clock.ring_status[1]$_SDFFCE_PP0P_
}] -to [get_clocks clk_ring]
