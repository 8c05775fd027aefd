# Setup uncertainty of 500 ps on the core clock

# Read after the functional constraints, so every clk path loses 475 ps of setup slack.
set_clock_uncertainty -setup 500 [get_clocks clk]
