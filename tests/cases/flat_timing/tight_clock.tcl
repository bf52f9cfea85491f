# 600 ps of setup uncertainty on the core clock, as if its period were 369 ps
set_clock_uncertainty -setup 600 [get_clocks core_clk]
