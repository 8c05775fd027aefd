# Siamang-CT top scan shift mode

source /opt/signoff/sdc.tcl

# Core clock, 1.190 GHz timed at 840 ps
create_clock -name clk -period 840 [get_ports clk]
set_clock_uncertainty -setup 25.2 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test clock, 800 MHz
set test_period 1250
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 37.5 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Hold test_mode at 1 because the chains shift only in scan test, where the
# root clock mux selects test_clk and the phase counter steers the group gates.
set_case_analysis 1 [get_ports test_mode]

# Create the shift clocks on the group clock gates. Gate g passes the test
# clock pulse of every fourth cycle, so group g rises on test clock edge g
# and stays high for half a test clock period. Each is a generated clock on
# the gate after the phase counter, not on the counter itself, and has a
# pin of its own, so the clock tree builder can take all four.
set shift_period [expr {4 * $test_period}]
foreach group {0 1 2 3} {
  set rise_edge [expr {2 * $group + 1}]
  set gate_output [get_pins u_clock_unit.g_group?$group?.u_gate.u_icg/GCLK]
  create_generated_clock -name shift_clk$group -source [get_ports test_clk] -master_clock test_clk \
    -edges [list $rise_edge [expr {$rise_edge + 1}] [expr {$rise_edge + 8}]] $gate_output
  set_clock_uncertainty -setup 150 [get_clocks shift_clk$group]
  set_clock_uncertainty -hold 8 [get_clocks shift_clk$group]
}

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

# Functional links keep their budgets, against the clock of the group that
# holds each port's registers: ingress and command queue in group 0, reorder
# and response order in group 2.
set_link_budget [at_mean_arrival shift_clk0] {request_*} 340
set_link_budget [at_mean_arrival shift_clk2] {result_*} 380
set_link_budget [at_mean_arrival shift_clk0] {command_*} 460
set_link_budget [at_mean_arrival shift_clk2] {response_*} 420

# Scan chains, 40% of the shift period against the chain's group clock
set scan_budget [expr {0.40 * $shift_period}]
foreach group {0 1 2 3} {
  set chain_ports {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set bit [expr {8 * $group + $chain}]
    lappend chain_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_link_budget [at_mean_arrival shift_clk$group] $chain_ports $scan_budget
}

# Leave scan_enable free and time it against group 0, whose register takes
# it. The register's output then reaches groups 1 to 3 with 1.25 to 3.75 ns
# and group 0 with a full shift period, and capture is timed as well.
set_link_budget [at_mean_arrival shift_clk0] {scan_enable} $scan_budget

# Time the release of rst_n at the reset synchronizer as an input on
# test_clk, 40% of its period, because in scan test the tester releases it
# synchronously to test_clk. The phase counter then starts on a known test
# clock edge at every corner. The removal check stays, and the registers on
# test_clk in this mode are the synchronizer and the phase counter.
set_link_budget [at_mean_arrival test_clk] {rst_n} [expr {0.40 * $test_period}]
