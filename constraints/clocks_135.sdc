# COMPUTE CLOCK OF THE 135 MHZ GRADE
set clk_period 7.407
set clk_setup_uncertainty 0.222
