# CLOCKS
# The grade's file, read first, sets clk_period and clk_setup_uncertainty.
set hclk_period 10.000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 0.300 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [get_clocks {clk hclk}]

# MODE
# Functional mode holds scan_en low, so the clock gates follow their enables and every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so the core reset comes from its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set heavy_outputs [get_ports -filter "direction == output" {det_* ahb_*}]
set light_outputs [get_ports -filter "direction == output" {hist_* scan_out*}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 $heavy_outputs
set_load 0.010 $light_outputs

# PORT DELAYS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# histogram input from the gradient block
set hist_inputs [get_ports -filter "direction == input" hist_*]
set hist_outputs [get_ports -filter "direction == output" hist_*]
set_input_delay {*}$clk_outside -max 3.300 $hist_inputs
set_input_delay {*}$clk_outside -min 0.000 $hist_inputs
set_output_delay {*}$clk_outside -max 3.300 $hist_outputs
set_output_delay {*}$clk_outside -min 0.000 $hist_outputs

# detection output across the die
set det_inputs [get_ports -filter "direction == input" det_*]
set det_outputs [get_ports -filter "direction == output" det_*]
set_input_delay {*}$clk_outside -max 4.200 $det_inputs
set_input_delay {*}$clk_outside -min 0.000 $det_inputs
set_output_delay {*}$clk_outside -max 4.200 $det_outputs
set_output_delay {*}$clk_outside -min 0.000 $det_outputs

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_outside -max 5.500 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.000 $ahb_inputs
set_output_delay {*}$hclk_outside -max 4.500 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.000 $ahb_outputs

# resets at half a period
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.000 [get_ports rst_n]
set_input_delay {*}$hclk_outside -max [expr {0.5 * $hclk_period}] [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.000 [get_ports hresetn]

# test ports at half a period
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $test_inputs
set_input_delay {*}$clk_outside -min 0.000 $test_inputs
set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0.000 [get_ports scan_out*]

# SCAN
# A lockup latch passes data only while scan_en is high. Its link from clk to hclk is bounded like the crossings below.
set_max_delay 8.000 -ignore_clock_latency -from [get_cells scan_lockup_*]
# The link carries no data in this mode, so no hold relation exists.
set_false_path -hold -from [get_cells scan_lockup_*]

# RESETS
# rst_n is asserted and released at any time and reaches only its two-flop synchronizer in this mode. The bound counts
# from the port and includes its input delay.
set_max_delay 8.000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset_sync/stage*/RESET_B]
# The synchronizer takes rst_n at any time, so no hold relation exists.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset_sync/stage*/RESET_B]

# The fabric reset pin is sampled on clk by its own synchronizer. The bound counts from the port and includes its input delay.
set_max_delay 8.000 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins u_regs/u_sync_fabric_rst/stage1*/D]
# The synchronizer takes the fabric reset at any clk edge, so no hold relation exists.
set_false_path -hold -from [get_ports hresetn] -to [get_pins u_regs/u_sync_fabric_rst/stage1*/D]

# The released core reset is sampled on hclk by its own synchronizer.
set_max_delay 4.000 -ignore_clock_latency -from [get_cells u_reset_sync/stage2*] -to [get_pins u_ahb_slave/u_sync_core_rst/stage1*/D]
# The synchronizer takes the core reset at any hclk edge, so no hold relation exists.
set_false_path -hold -from [get_cells u_reset_sync/stage2*] -to [get_pins u_ahb_slave/u_sync_core_rst/stage1*/D]

# HANDSHAKE BETWEEN HCLK AND CLK
# The request enters its two-flop synchronizer on clk. The bound keeps the wire short, since the clocks have no phase relation.
set_max_delay 4.000 -ignore_clock_latency -from [get_cells u_ahb_slave/req_q*] -to [get_pins u_regs/u_sync_req/stage1*/D]
# The synchronizer takes the request at any clk edge, so no hold relation exists.
set_false_path -hold -from [get_cells u_ahb_slave/req_q*] -to [get_pins u_regs/u_sync_req/stage1*/D]

# The acknowledge enters its two-flop synchronizer on hclk.
set_max_delay 4.000 -ignore_clock_latency -from [get_cells u_regs/ack_q*] -to [get_pins u_ahb_slave/u_sync_ack/stage1*/D]
# The synchronizer takes the acknowledge at any hclk edge, so no hold relation exists.
set_false_path -hold -from [get_cells u_regs/ack_q*] -to [get_pins u_ahb_slave/u_sync_ack/stage1*/D]

set held_request [get_cells {u_ahb_slave/hold_write_q* u_ahb_slave/hold_addr_q* u_ahb_slave/hold_wdata_q*}]
set held_response [get_cells {u_regs/rsp_rdata_q* u_regs/rsp_error_q*}]
# Scan links between the clocks enter at SCD and keep their timing, so the held data reaches only the other pins.
set clk_data_pins [get_pins [all_registers -clock clk -data_pins] -filter "lib_pin_name != SCD"]
set hclk_data_pins [get_pins [all_registers -clock hclk -data_pins] -filter "lib_pin_name != SCD"]

# The held request is stable from before req_q rises until ack is seen, and clk logic reads it only two or more cycles after the request synchronizer toggles.
set_max_delay 8.000 -ignore_clock_latency -from $held_request -to $clk_data_pins
# The held request does not change while clk logic reads it, so no hold relation exists.
set_false_path -hold -from $held_request -to $clk_data_pins

# The held response is stable from before ack_q rises until the next request, and hclk logic reads it only two or more cycles after the acknowledge synchronizer toggles.
set_max_delay 8.000 -ignore_clock_latency -from $held_response -to $hclk_data_pins
# The held response does not change while hclk logic reads it, so no hold relation exists.
set_false_path -hold -from $held_response -to $hclk_data_pins
