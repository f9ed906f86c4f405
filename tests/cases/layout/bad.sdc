create_clock -name clk -period 8.333 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports hist_*]
# A register that the design does not have
set_false_path -from [get_cells u_input/no_such_register*]
