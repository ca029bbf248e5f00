# Final repair, fill and checks of the spare-cell base: the block's, with the stubs on the spare pins put back
# where the repair moved wires beside them (x4_lp_spare/flow/stubs.tcl)

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $build/5_2_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/wire_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Repair on extracted wires
with_ring_hold_margin {
  repair_routed $setup_margin $hold_margin $rules
}
source flow/stubs.tcl
spare_stubs_restore $build/spare_stubs.txt -output_drc $reports/6_final_stubs_drc.rpt -droute_end_iter $route_iterations

# Fill the rows.
# Decap cells are left out, because added after routing they can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/6_final_placement.rpt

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
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set bad_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set faults {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {$x % max(1, $grid) || $y % max(1, $grid)} {
    lappend faults "off the grid"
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

# Count cells
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
}
dict set checks cells $cells
dict set checks utilization_pct [format %.1f [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]

set summary [open $reports/6_final_checks.txt w]
dict for {label value} $checks {
  puts $summary [format "%-28s %s" $label $value]
  puts [format "%-28s %s" $label $value]
}
close $summary
