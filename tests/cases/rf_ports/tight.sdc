# A compute clock of 1 ns, which no read port of the register file can meet.
create_clock -name clk -period 1.000 [get_ports clk]
create_clock -name hclk -period 10.000 [get_ports hclk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
