# ECO placement, clock and scan of the new cells

source eco/flow/settings.tcl
eco_open $build/e1_import.odb
source $build/eco/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added [eco_read_list $build/eco/added_import.txt]
set touched_nets [eco_read_list $build/eco/touched_import.txt]
set new_insts [lmap name $added { $block findInst $name }]
set is_new [dict create]
foreach name $added { dict set is_new $name 1 }

# Give each pin of a net the place of its cell
proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc bterm_point {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return ""
}

# Start the new cells at the centre of the core, then move each to the mean of its neighbours. A released net
# pulls only through its driver, because its other loads are not this cell's concern.
set core [$block getCoreArea]
set position [dict create]
foreach inst $new_insts {
  dict set position [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
proc neighbour_points {inst} {
  global is_new position eco_prefix
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set released_net [expr {![string match $eco_prefix* [$net getName]]}]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {$released_net && ![$other isOutputSignal]} continue
      if {[dict exists $is_new [$other_inst getName]]} {
        lappend points [dict get $position [$other_inst getName]]
      } else {
        lappend points [inst_point $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set point [bterm_point $bterm]
      if {$point ne ""} { lappend points $point }
    }
  }
  return $points
}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
  foreach inst $new_insts {
    set points [neighbour_points $inst]
    if {[llength $points] == 0} continue
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Hold every released cell, and clear the fill where the new cells go
set held {}
set fillers 0
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} continue
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
    continue
  }
  lappend held [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
puts "eco: [llength $held] released cells held, $fillers fillers removed for refill"

# Put the new cells at their points and legalize them alone
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach item $held {
  lassign $item inst status
  $inst setPlacementStatus $status
}
set moved 0.0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [inst_point $inst] placed_x placed_y
  set moved [expr {max($moved, (abs($placed_x - $x) + abs($placed_y - $y)) / $dbu)}]
}
puts [format "eco: %d new cells placed, at most %.1f um from their points" [llength $new_insts] $moved]
check_placement -verbose

# Follow a clock net back through buffers to its port, refusing clock gates
proc clock_root {net} {
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Read the released chains
set chains {}
set stream [open $released/scan_chains.txt]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  lassign [split $line \t] chain position name clock parity kind
  dict lappend chains $chain [list $name $clock $kind]
}
close $stream

# Gather the released scan flops by clock, with their leaf clock and scan enable nets
set sinks [dict create clk {} clk_ring {}]
dict for {chain entries} $chains {
  foreach entry $entries {
    lassign $entry name clock kind
    if {$kind ne "flop"} continue
    set inst [$block findInst $name]
    set clock_net [[$inst findITerm CLK] getNet]
    if {[clock_root $clock_net] ne $clock} continue
    dict lappend sinks $clock [list $inst [inst_point $inst] $clock_net [[$inst findITerm SE] getNet]]
  }
}

# Join each new flop to the leaf clock net and scan enable net of the nearest ungated released flop of its clock
set new_flops {}
set leaf_loads [dict create]
foreach record $eco_new_registers {
  lassign $record name master pins
  set inst [$block findInst $name]
  set clock [dict get $pins CLK]
  lassign [inst_point $inst] x y
  set best ""
  set best_distance 1e18
  foreach sink [dict get $sinks $clock] {
    lassign $sink other point clock_net enable_net
    if {[dict exists $leaf_loads [$clock_net getName]] && [dict get $leaf_loads [$clock_net getName]] >= $eco_leaf_new_sinks} continue
    if {[dict exists $leaf_loads [$enable_net getName]] && [dict get $leaf_loads [$enable_net getName]] >= $eco_leaf_new_sinks} continue
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no ungated flop of $clock for $name"
  }
  lassign $best other point clock_net enable_net
  dict incr leaf_loads [$clock_net getName]
  dict incr leaf_loads [$enable_net getName]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $enable_net
  lappend touched_nets [$clock_net getName] [$enable_net getName]
  lappend new_flops [list $name $clock]
  puts [format "eco: %s on clock net %s and scan enable %s, %.1f um from %s" $name [$clock_net getName] \
    [$enable_net getName] [expr {$best_distance / $dbu}] [$other getName]]
}

# Join each new flop to a chain between two released flops of its clock, where it adds the least wire
proc flop_point {name} {
  global block
  inst_point [$block findInst $name]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set chain_loads [dict create]

# Follow a shift net back through hold buffers
proc shift_source {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Mark the links that a new flop may cut, whose second flop shifts from the first through buffers alone. A link
# through an inverter pair of the released repair is left whole.
set clean_links [dict create]
dict for {chain entries} $chains {
  set count [llength $entries]
  for {set index 0} {$index < $count - 1} {incr index} {
    lassign [lindex $entries $index] first first_clock first_kind
    lassign [lindex $entries [expr {$index + 1}]] second second_clock second_kind
    if {$first_kind ne "flop" || $second_kind ne "flop"} continue
    set first_output [[$block findInst $first] findITerm QN]
    set second_input [[$block findInst $second] findITerm SI]
    if {[shift_source [$second_input getNet]] eq [$first_output getNet]} {
      dict set clean_links "$first $second" 1
    }
  }
}

foreach item $new_flops {
  lassign $item name clock
  set point [flop_point $name]
  set best ""
  set best_cost 1e18
  dict for {chain entries} $chains {
    set count [llength $entries]
    for {set index 0} {$index < $count - 1} {incr index} {
      lassign [lindex $entries $index] first first_clock first_kind
      lassign [lindex $entries [expr {$index + 1}]] second second_clock second_kind
      if {$first_kind ne "flop" || $second_kind ne "flop" || $first_clock ne $clock || $second_clock ne $clock} continue
      if {![dict exists $clean_links "$first $second"]} continue
      if {[dict exists $chain_loads $chain] && [dict get $chain_loads $chain] >= $eco_chain_new_flops} continue
      set first_point [flop_point $first]
      set second_point [flop_point $second]
      set cost [expr {[distance $first_point $point] + [distance $point $second_point] - [distance $first_point $second_point]}]
      if {$cost < $best_cost} {
        set best [list $chain $index $first $second]
        set best_cost $cost
      }
    }
  }
  lassign $best chain index first second
  dict incr chain_loads $chain
  set first_output [[$block findInst $first] findITerm QN]
  set second_input [[$block findInst $second] findITerm SI]
  set link [$second_input getNet]
  if {[shift_source $link] ne [$first_output getNet]} {
    error "eco: $second does not shift from $first"
  }
  set inst [$block findInst $name]
  $second_input disconnect
  [$inst findITerm SI] connect $link
  $second_input connect [[$inst findITerm QN] getNet]
  lappend touched_nets [$link getName] [[[$inst findITerm QN] getNet] getName]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [list $name $clock flop]]
  puts [format "eco: %s joins chain %d between %s and %s, %.1f um more wire" $name $chain $first $second [expr {$best_cost / $dbu}]]
}

# Write the chains, with the parity of each stage's inversions
set stream [open $build/scan_chains.txt w]
puts $stream "# chain\tposition\tinstance\tclock\tparity\tkind"
set lengths {}
dict for {chain entries} [lsort -integer -stride 2 -index 0 $chains] {
  set position -1
  foreach entry $entries {
    lassign $entry name clock kind
    if {$kind eq "flop"} {
      incr position
      puts $stream "$chain\t$position\t$name\t$clock\t[expr {$position % 2}]\t$kind"
    } else {
      puts $stream "$chain\t$position\t$name\t$clock\t[expr {($position + 1) % 2}]\t$kind"
    }
  }
  lappend lengths [expr {$position + 1}]
}
close $stream
puts "eco: chain lengths [join $lengths { }]"

eco_write_list $build/eco/touched_place.txt [lsort -unique $touched_nets]
eco_save e2_place
