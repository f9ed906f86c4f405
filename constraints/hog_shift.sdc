# CLOCKS
# Both clock ports carry the same 25 MHz shift clock, so the two clocks are timed together.
set shift_period 40.000

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 1.200 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk hclk}]

# MODE
# Shift mode holds scan_en high, so every scan flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, so both resets come straight from their pins.
set_case_analysis 1 [get_ports test_mode]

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
set port_delay [expr {0.25 * $shift_period}]

set fabric_inputs [get_ports {ahb_h* hresetn} -filter "direction == input"]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_outside -max $port_delay $fabric_inputs
set_input_delay {*}$hclk_outside -min 0.000 $fabric_inputs
set_output_delay {*}$hclk_outside -max $port_delay $fabric_outputs
set_output_delay {*}$hclk_outside -min 0.000 $fabric_outputs

set core_inputs [get_ports {hist_* det_* rst_n scan_en test_mode scan_in*} -filter "direction == input"]
set core_outputs [get_ports {hist_* det_* scan_out*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max $port_delay $core_inputs
set_input_delay {*}$clk_outside -min 0.000 $core_inputs
set_output_delay {*}$clk_outside -max $port_delay $core_outputs
set_output_delay {*}$clk_outside -min 0.000 $core_outputs

# FUNCTIONAL CROSSINGS
# The shift clock reaches clk and hclk through separate trees. The functional crossings below carry no shift data, and their
# bounds are those of functional mode.

# The request enters its two-flop synchronizer on clk, which samples it at any edge in functional mode.
set_max_delay 4.000 -ignore_clock_latency -from [get_cells u_ahb_slave/req_q*] -to [get_pins u_regs/u_sync_req/stage1*/D]
# Functional data into a synchronizer has no hold relation, and shift data does not use this pin.
set_false_path -hold -from [get_cells u_ahb_slave/req_q*] -to [get_pins u_regs/u_sync_req/stage1*/D]

# The acknowledge enters its two-flop synchronizer on hclk.
set_max_delay 4.000 -ignore_clock_latency -from [get_cells u_regs/ack_q*] -to [get_pins u_ahb_slave/u_sync_ack/stage1*/D]
# Functional data into a synchronizer has no hold relation, and shift data does not use this pin.
set_false_path -hold -from [get_cells u_regs/ack_q*] -to [get_pins u_ahb_slave/u_sync_ack/stage1*/D]

# The fabric reset pin is sampled on clk by its own synchronizer. The bound counts from the port and includes its input delay.
set_max_delay 14.000 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins u_regs/u_sync_fabric_rst/stage1*/D]
# Functional data into a synchronizer has no hold relation, and shift data does not use this pin.
set_false_path -hold -from [get_ports hresetn] -to [get_pins u_regs/u_sync_fabric_rst/stage1*/D]

set held_request [get_cells {u_ahb_slave/hold_write_q* u_ahb_slave/hold_addr_q* u_ahb_slave/hold_wdata_q*}]
set held_response [get_cells {u_regs/rsp_rdata_q* u_regs/rsp_error_q*}]
# Scan links between the clocks enter at SCD and keep their timing, so the held data reaches only the other pins.
set clk_data_pins [get_pins [all_registers -clock clk -data_pins] -filter "lib_pin_name != SCD"]
set hclk_data_pins [get_pins [all_registers -clock hclk -data_pins] -filter "lib_pin_name != SCD"]

# The held request is read on clk only after the request synchronizer has toggled.
set_max_delay 8.000 -ignore_clock_latency -from $held_request -to $clk_data_pins
# The held request does not change while clk logic reads it, so no hold relation exists.
set_false_path -hold -from $held_request -to $clk_data_pins

# The held response is read on hclk only after the acknowledge synchronizer has toggled.
set_max_delay 8.000 -ignore_clock_latency -from $held_response -to $hclk_data_pins
# The held response does not change while hclk logic reads it, so no hold relation exists.
set_false_path -hold -from $held_response -to $hclk_data_pins
