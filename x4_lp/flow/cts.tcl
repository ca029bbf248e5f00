# Clock tree of the low-power revision: the derivative's tree, with each SRAM kept on its own clock gate

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $build/3_place.odb
source flow/scenes.tcl
source flow/wire_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find an instance's centre
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Add a clock buffer driving a new net
proc add_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Find a net's driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Collect the sinks and leaf nets below a clock net
proc clock_sinks {net {leaves_name ""}} {
  if {$leaves_name ne ""} { upvar $leaves_name leaves }
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $sinks
}

# Average the slow arrival at a branch's sinks
proc mean_arrival {net} {
  set sum 0.0
  set count 0
  foreach name [clock_sinks $net] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# Pad a branch at its root to the target arrival
proc pad_branch {net target location} {
  set gap [expr {$target - [mean_arrival $net]}]
  while {$gap > $::clock_pad_tolerance} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell [lindex $::clock_pad_cells 0] \
      -buffer_name clock_pad -net_name clock_pad -location $location]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set best ""
    foreach master $::clock_pad_cells {
      $inst swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set left [expr {$target - [mean_arrival $net]}]
      if {$best eq "" || abs($left) < abs($best_left)} {
        set best $master
        set best_left $left
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    puts [format "clock tree: %s padded by %s, %.1f ps left" [$net getName] $best $best_left]
    if {abs($best_left) >= $gap} break
    set gap $best_left
  }
}

# Free the sensor's clock pin, which joins the register tree after it is built.
# Each SRAM stays on the clock gate that its wrapper puts in front of it. The gates are taken off the clock net here
# and hung on the register tree after it is built, as close to the SRAMs' pins as a leaf buffer would be.
set macros {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$inst getMaster] getName] eq "droop_sensor"} {
    lappend macros $inst
    $pin disconnect
    continue
  }
  set net [$pin getNet]
  set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "clock tree: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  if {[llength [$net getITerms]] != 2} {
    error "clock tree: the gate of [$inst getName] drives more than the SRAM"
  }
  dict set sram_gates [[$driver getInst] getName] $inst
}
puts [format "clock tree: %d SRAMs on their own gates" [dict size $sram_gates]]

# Sort the sinks into quadrants
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set clock_net [[$block findBTerm clk] getNet]
set quadrants {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[dict exists $sram_gates [$inst getName]]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $iterm
    continue
  }
  lassign [centre $inst] x y
  dict lappend quadrants [expr {$y < $middle_y ? "s" : "n"}][expr {$x < $middle_x ? "w" : "e"}] $iterm
}

# Build the root and the trunk.
# M7's width table has no double width, so the trunk takes its next legal width, 0.16 um, with double spacing.
create_ndr -name clock_trunk -width [list $clock_trunk_layer $clock_trunk_width] -spacing *2
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk [add_clock_buffer $clock_root_cell clock_root [$pin_box xMin] [expr {[$core yMax] - 2 * $dbu}] $clock_net]
set cross [add_clock_buffer $clock_root_cell clock_centre $middle_x $middle_y $trunk]
assign_ndr -ndr clock_trunk -net [$trunk getName]
assign_ndr -ndr clock_trunk -net [$cross getName]
keep_net_on_layers [$trunk getName] $clock_trunk_layer

# Hang the clock gates above the taps.
# A gate is slower than a buffer, so gated branches start one level higher.
foreach iterm $gates {
  $iterm connect $cross
}

# Add half buffers and quadrant taps
set branches {}
foreach side {w e} {
  set places {}
  foreach quadrant [list n$side s$side] {
    set sum_x 0
    set sum_y 0
    foreach iterm [dict get $quadrants $quadrant] {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [dict get $quadrants $quadrant]]
    dict set places $quadrant [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set half [add_clock_buffer $clock_root_cell clock_half_$side [lindex [dict get $places n$side] 0] $middle_y $cross]
  assign_ndr -ndr clock_trunk -net [$half getName]
  foreach quadrant [list n$side s$side] {
    set tap [add_clock_buffer $clock_tap_cell clock_tap_$quadrant {*}[dict get $places $quadrant] $half]
    foreach iterm [dict get $quadrants $quadrant] {
      $iterm connect $tap
    }
    lappend branches $tap
    puts [format "clock tree: tap %s drives %d sinks" $quadrant [llength [dict get $quadrants $quadrant]]]
  }
}
set taps $branches
foreach iterm $gates {
  lappend branches [[[$iterm getInst] findITerm GCLK] getNet]
}
detailed_placement

# Build the leaves and the ring tree
set ring_net [[$block findBTerm clk_ring] getNet]
clock_tree_synthesis -clk_nets [lmap net [concat $branches $ring_net] { $net getName }] \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[clock_tree_limits $clock_max_skew]

# Time the built tree.
# The router's estimate prices every wire, clock nets too, with the signal wire's resistance and capacitance, and
# takes no notice of set_wire_rc -clock. The branches are balanced with the trunk layer's values instead, because
# the nets above the leaves are routed there and the stock values made the farthest branches look 20 to 30 ps later
# than they were once routed.
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
set_wire_rc -signal -layer $clock_balance_layer
estimate_parasitics -placement

# Balance the branches
set arrivals {}
foreach net $branches {
  dict set arrivals [$net getName] [mean_arrival $net]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "clock tree: branches arrive at %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $arrivals]] $target]
foreach net $branches {
  lassign [centre [[net_driver $net] getInst]] x y
  pad_branch $net $target [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Hang the sensor and the SRAM gates on the register tree
set leaves {}
foreach net $taps {
  clock_sinks $net leaves
}

# Find the leaf net nearest to a point
proc nearest_leaf {leaves pin_x pin_y} {
  set nearest ""
  foreach net $leaves {
    lassign [centre [[net_driver $net] getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Put the sensor on its leaf, which it loads like a flop
foreach inst $macros {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  $pin connect [nearest_leaf $leaves $pin_x $pin_y]
}

# Each SRAM gate takes the place of a leaf buffer: it moves to its SRAM's clock pin, hangs on the net that feeds the
# nearest leaf buffer, and is sized from the kit's clock gates to the registers' arrival. Where even the strongest
# gate comes late there, it hangs one buffer higher.
dict for {name sram} $sram_gates {
  set gate [$block findInst $name]
  set sram_pin [$sram findITerm clk]
  lassign [$sram_pin getAvgXY] found pin_x pin_y
  set leaf_buffer [[net_driver [nearest_leaf $leaves $pin_x $pin_y]] getInst]
  set feeds [list [[$leaf_buffer findITerm A] getNet]]
  set upper [net_driver [lindex $feeds 0]]
  if {$upper ne "" && [regexp {^BUF} [[[$upper getInst] getMaster] getName]]} {
    lappend feeds [[[$upper getInst] findITerm A] getNet]
  }
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
  set clock_pin [$gate findITerm CLK]
  set best ""
  foreach feed $feeds {
    $clock_pin disconnect
    $clock_pin connect $feed
    foreach master $sram_gate_cells {
      $gate swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set left [expr {$target - [get_property [get_pins [$sram getName]/clk] arrival_max_rise]}]
      if {$best eq "" || abs($left) < abs($best_left)} {
        set best [list $feed $master]
        set best_left $left
      }
    }
    if {$best_left > -$clock_pad_tolerance} break
  }
  lassign $best feed master
  $clock_pin disconnect
  $clock_pin connect $feed
  $gate swapMaster [$db findMaster $master]
  puts [format "clock tree: %s on %s as %s, %.1f ps from the target" $name [$feed getName] $master $best_left]
}
# Match the ring clock's insertion.
# Both clocks shift in phase, so the ring tree gets a delay at its root.
set core_mean 0.0
foreach net $branches {
  set core_mean [expr {$core_mean + [mean_arrival $net] / [llength $branches]}]
}
set ring_box [[lindex [[$block findBTerm clk_ring] getBPins] 0] getBBox]
pad_branch $ring_net $core_mean [list [expr {double([$ring_box xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu + 1.0}]]
detailed_placement
estimate_parasitics -placement

# Repair setup and hold, with the signal wires priced again as the platform gives them
source flow/wire_rc.tcl
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
with_ring_hold_margin {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
global_connect

# Report timing and area
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
set summary [open $reports/4_cts_summary.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/4_cts_setup_$scene.txt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/4_cts_hold_$scene.txt
  foreach {label side} {setup max hold min} {
    set line [format "%-20s %s" ${label}_ws_${scene}_ps [format %.1f [worst_slack -$side -scene $scene]]]
    puts $summary $line
    puts $line
  }
}
set used 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[regexp {^clk|^clock_} [$inst getName]]} { incr buffers }
}
foreach {label value} [list \
  tns_func_slow_ps [format %.1f [total_negative_slack -max]] \
  utilization_pct [format %.1f [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]] \
  cells $cells \
  clock_cells $buffers] {
  puts $summary [format "%-20s %s" $label $value]
  puts [format "%-20s %s" $label $value]
}
close $summary

write_db $build/4_cts.odb
write_def $build/4_cts.def
write_verilog $build/4_cts.v
