source constraints/ite_top.sdc

# Setup uncertainty beyond any path's slack on clk
set_clock_uncertainty -setup 1500 [get_clocks clk]
