# Shard functional mode

source /opt/signoff/sdc.tcl

# Core clock, 1.190 GHz timed at 840 ps
set clk_period 840
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25.2 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the registered scan enable at 0 because this mode covers functional
# operation and capture, where every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_enable]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the table macros to 10% because their Liberty view is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the shard's registers
set outside [at_mean_arrival clk]
set input_budget 300
set output_budget 336

# Lookup, update and configuration inputs from the strip registers
set link_inputs [get_ports -filter "direction == input" {lookup_* update_* config_*}]
set_input_delay {*}$outside -max $input_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# Answer, report and ready outputs to the strip registers
set link_outputs [get_ports -filter "direction == output" {lookup_* answer_* update_* report_*}]
set_output_delay {*}$outside -max $output_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Reset, registered once more in the strip
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains, which run on the core clock in capture
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
