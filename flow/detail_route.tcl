# Detailed routing

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build/reports
file mkdir $reports
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Read the nets or cells that the markers name
proc marked_sources {report kind} {
  set marked {}
  set drc [open $report]
  while {[gets $drc line] >= 0} {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp "^${kind}:(\\S+)\$" $source -> name]} { lappend marked $name }
      }
    }
  }
  close $drc
  return [lsort -unique $marked]
}

# Route once more the nets that still carry markers, from fresh wires
set marked [marked_sources $reports/5_2_route_drc.rpt net]
if {[llength $marked] > 0} {
  puts "rerouting [llength $marked] nets with markers: [join $marked { }]"
  foreach name $marked {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

# Move each cell that a marker still names one site into free room beside it, and route its nets again. A marker
# that outlasts the second pass sits at a pin that the router cannot reach from that placement.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved {}
foreach name [marked_sources $reports/5_2_route_drc.rpt inst] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isFixed]} { continue }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  foreach step [list $site_width [expr {-$site_width}]] {
    if {$step > 0} {
      set free_low [$box xMax]
      set free_high [expr {[$box xMax] + $step}]
    } else {
      set free_low [expr {[$box xMin] + $step}]
      set free_high [$box xMin]
    }
    if {$free_low < [$core xMin] || $free_high > [$core xMax]} { continue }
    set blocked 0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
          [$other_box xMin] < $free_high && [$other_box xMax] > $free_low} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $step}] $y
      lappend moved $name
      break
    }
  }
}
if {[llength $moved] > 0} {
  puts "moving [llength $moved] cells with markers by one site: [join $moved { }]"
  foreach name $moved {
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

# Check antennas.
# The kit states no antenna rules and has no diode, so any violation stops the flow.
set antennas [check_antennas -report_file $reports/5_2_route_antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
write_verilog $build/5_2_route.v
