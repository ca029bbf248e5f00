# Scan shift mode of the 1.3 GHz speed grade

# Core clock, from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock, in phase with the core clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 100 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Propagate the trees once they are built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan mode bypasses the reset synchronizers and disables the sensor; scan_en stays free so that both shift and capture are timed.
set_case_analysis 1 [get_ports scan_mode]

# Budgets of the neighbours on clk in ps, as in release 1.2, since the shift clock does not change
set estimator_budget 300
set descriptor_budget 420
set timer_budget 420
set report_budget 440
source x4_1300/constraints/interfaces.sdc

# Tester ports
set tester_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -max 2000 $tester_inputs
set_input_delay {*}$core_edge -min 0 $tester_inputs
set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Resets reach the registers through the bypass
set_input_delay {*}$core_edge -max 2000 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$ring_edge -max 2000 [get_ports rst_ring_n]
set_input_delay {*}$ring_edge -min 0 [get_ports rst_ring_n]
