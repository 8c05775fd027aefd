# Shard flow constraints

source $::env(SHARD_FUNC_SDC)

# Free the scan enable in the flow. Held at 0 by case analysis it is a
# constant net that repair_design leaves unbuffered, and the clock gates that
# it feeds then hold their test pin at a constant. Each sign-off mode holds it
# again.
unset_case_analysis [get_ports scan_enable]

# Time the freed scan enable like the other inputs from the strip registers,
# so that its SE and clock gate pins are constrained endpoints in the flow
set_input_delay {*}$outside -max $input_budget [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
