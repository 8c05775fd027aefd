# Top flow constraints

source $::env(TOP_FUNC_SDC)

# Free test_mode and scan_enable in the flow. Held by case analysis, they
# make the scan enable net a constant that repair_design leaves unbuffered,
# and they hold the group clock gates open, which OpenSTA then treats as
# passing no rising edge. Each sign-off mode holds them again.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_enable]

# Keep clk and test_clk apart, because the root clock mux never passes both
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks test_clk]
