# Siamang-CT top functional mode

source /opt/signoff/sdc.tcl

# Core clock, 1.190 GHz timed at 840 ps
set clk_period 840
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25.2 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test clock, 800 MHz
create_clock -name test_clk -period 1250 [get_ports test_clk]
set_clock_uncertainty -setup 37.5 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Hold test_mode at 0 because this mode is functional operation, where the
# root clock mux selects clk and every group clock gate stays open.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_enable at 0 because no chain shifts in functional operation.
set_case_analysis 0 [get_ports scan_enable]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the register files to 10% because their Liberty views are typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Set one link's budget on its inputs and outputs, with a minimum of 0
proc set_link_budget {outside patterns budget} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Lookup request and result links, west edge
set_link_budget $outside {request_*} 340
set_link_budget $outside {result_*} 380

# Command and response links, south edge
set_link_budget $outside {command_*} 460
set_link_budget $outside {response_*} 420

# Bound rst_n to one clk period instead of giving it a budget, because it is
# asynchronous. Its release is timed by the two-flop synchronizer, and the
# assertion must reach the synchronizer within a cycle so that every ready is
# 0 from the second root clock edge after it.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan inputs reach the partitions' scan input pins, whose timing views check
# them against clk whatever the scan enable is. They carry no data in this
# mode: the scan enable is 0, so no flop takes its scan input, and the
# integration notes ask for them to be held. They get 10% of the period
# outside, which leaves most of it to the wire from the south edge to the
# north partitions (about 520 um). The 336 ps budget of shift, given here as
# well before, left -200.6 ps at u_shard3 after the tree (top-place-04),
# where the wire crosses a partition with no room for repeaters.
set_link_budget $outside {scan_in*} 84
