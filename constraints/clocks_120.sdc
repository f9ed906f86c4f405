# COMPUTE CLOCK OF THE 120 MHZ GRADE
set clk_period 8.333
set clk_setup_uncertainty 0.250
