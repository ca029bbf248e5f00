# ECO 2 final database, checks and timing

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_def $build/e2_spliced.def
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/wire_rc.tcl
set rules $platform/rcx_patterns.rules
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Read a list file, one item a line
proc read_list {path} {
  set stream [open $path]
  set items [lsearch -all -inline -not -exact [split [string trim [read $stream]] \n] {}]
  close $stream
  return $items
}

# Set dont_touch again on the spare gates that the change left free, and on their tie nets, as in the base
set used [dict create]
foreach name [read_list $build/eco/used_spares.txt] { dict set used $name 1 }
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_flop $name] || [dict exists $used $name]} continue
  $inst setDoNotTouch 1
  incr held
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match spare_*_tie $name]} { $net setDoNotTouch 1 }
  # The stub net of an output that the change left open
  if {[string match spare_* $name] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: $held free spare gates dont_touch, [dict size $used] used"

# Check wiring, rules and antennas
set checks [dict create]
dict set checks wiring_faults [check_routed_wiring]
drt::check_drc -output_file $reports/6_final_drc.rpt
set stream [open $reports/6_final_drc.rpt]
dict set checks drc_markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
dict set checks antenna_violations [check_antennas -report_file $reports/6_final_antenna.rpt]

# Count unrouted nets
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted: [$net getName]"
  }
}
dict set checks unrouted_nets $unrouted

# Check the supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
dict set checks unconnected_supply_pins $unconnected
foreach net {VDD VSS} {
  dict set checks grid_faults_$net [catch {check_power_grid -net $net -error_file $reports/6_final_grid_$net.rpt}]
}

# Check the macros
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set bad_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "over [$other getName]"
    }
  }
  if {[llength $faults]} {
    incr bad_macros
    puts "macro [$inst getName]: [join $faults {, }]"
  }
}
dict set checks macro_faults $bad_macros

# Check that the changed nets keep to the new wiring's layers
set bottom [[[ord::get_db_tech] findLayer $eco_bottom_layer] getRoutingLevel]
set top [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
set off_layers 0
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set changed [read_list $build/eco/changed_nets.txt]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
      if {[lindex $levels 0] < $bottom - 1 || [lindex $levels 1] > $top} { incr off_layers }
    } elseif {[[$shape getTechLayer] getRoutingLevel] < $bottom || [[$shape getTechLayer] getRoutingLevel] > $top} {
      incr off_layers
    }
  }
}
dict set checks changed_nets [llength $changed]
dict set checks changed_shapes_off_layers $off_layers

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Report timing on extracted wires
extract_parasitics -ext_model_file $rules -for_timing
foreach mode {func shift} {
  set_mode $mode
  check_setup -unconstrained_endpoints -verbose > $reports/6_final_unconstrained_$mode.txt
  set stream [open $reports/6_final_unconstrained_$mode.txt]
  set text [read $stream]
  close $stream
  set count 0
  foreach {match number} [regexp -all -inline {(\d+) unconstrained endpoint} $text] {
    incr count $number
  }
  dict set checks unconstrained_endpoints_$mode $count
}
set_mode func
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/6_final_setup_$scene.txt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/6_final_hold_$scene.txt
  dict set checks setup_ws_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]
  dict set checks hold_ws_${scene}_ps [format %.1f [worst_slack -min -scene $scene]]
}
dict set checks setup_tns_ps [format %.1f [total_negative_slack -max]]
dict set checks hold_tns_ps [format %.1f [total_negative_slack -min]]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/6_final_limits.txt

# Report the paths through the new gates
set through [get_pins [lmap name [dict keys $used] { string cat $name /Y }]]
report_checks -scenes func_slow -path_delay max -through $through -group_path_count 4 -format full_clock_expanded \
  > $reports/6_final_eco_setup.txt
report_checks -scenes func_fast -path_delay min -through $through -group_path_count 4 -format full_clock_expanded \
  > $reports/6_final_eco_hold.txt
foreach {label scene delay} {eco_setup_ws_ps func_slow max eco_hold_ws_ps func_fast min} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -through $through] 0]
  dict set checks $label [format %.1f [get_property $path slack]]
}

# Count cells
set used_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
}
dict set checks cells $cells
dict set checks utilization_pct [format %.1f [expr {100.0 * $used_area / ([$core dx] * double([$core dy]))}]]

set summary [open $reports/6_final_checks.txt w]
dict for {label value} $checks {
  puts $summary [format "%-28s %s" $label $value]
  puts [format "%-28s %s" $label $value]
}
close $summary
