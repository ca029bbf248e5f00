# Functional mode of the 1.3 GHz speed grade

# Core clock
create_clock -name clk -period 769 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 100 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Propagate the trees once they are built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan is idle in functional mode: the resets come from the synchronizers and the sensor stays enabled.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is low in functional mode, so every register takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# Budgets of the neighbours on clk, in ps: 36.0%, 50.4% and 52.8% of the period, rounded up
set estimator_budget 277
set descriptor_budget 388
set timer_budget 388
set report_budget 407
source x4_1300/constraints/interfaces.sdc

# Scan ports, idle but timed, with the tightest budget of the core clock's neighbours. Each chain input counts from
# the clock of the first register of its chain, which samples it: a chain that begins on ring registers is timed on
# clk_ring, so that an idle scan input is no crossing. Before the chains are stitched the inputs reach no register
# and count from clk.
set ring_registers {}
if {[llength [info commands get_fanout]] && [llength [info commands all_registers]]} {
  set ring_registers [all_registers -clock clk_ring -cells]
}
foreach scan_input [get_ports {scan_in[*]}] {
  set edge $core_edge
  if {[llength $ring_registers]} {
    foreach first [get_fanout -from $scan_input -endpoints_only -flat -only_cells] {
      if {$first in $ring_registers} {
        set edge $ring_edge
      }
    }
  }
  set_input_delay {*}$edge -max $estimator_budget $scan_input
  set_input_delay {*}$edge -min 0 $scan_input
}
set_output_delay {*}$core_edge -max $estimator_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# The reset pins are asynchronous and released through the synchronizers, so only their delay to the first stage is bounded.
set_max_delay 769 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
# Assertion is asynchronous and release is synchronized, so the reset pins have no hold requirement.
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# Core and ring clocks are asynchronous: every crossing goes through a synchronizer or a held register, bounded to one core period.
set_max_delay 769 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
# Ring to core crossings are bounded like the core to ring ones, for the same reason.
set_max_delay 769 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
# Hold between asynchronous clocks is meaningless: the synchronizers absorb any overlap.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
# Hold from the ring to the core is dropped for the same reason.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
