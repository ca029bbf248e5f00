# ECO detailed routing of the changed nets

source eco/flow/settings.tcl
eco_open $build/e3_grt.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Take the wires off every net whose pins changed, so that the router lays them again
set nets [dict create]
foreach name [eco_read_list $build/eco/touched_place.txt] {
  dict set nets $name 1
}
foreach name [eco_read_list $build/eco/added_grt.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: added cell $name is missing"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
set cleared 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of $cleared of [dict size $nets] changed nets cleared"
eco_write_list $build/eco/rerouted_nets.txt [lsort [dict keys $nets]]

detailed_route -output_drc $reports/e4_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1

# Route again the nets that still carry markers
set marked {}
set drc [open $reports/e4_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[regexp {srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(\S+)$} $source -> name]} { lappend marked $name }
    }
  }
}
close $drc
set marked [lsort -unique $marked]
if {[llength $marked] > 0} {
  puts "eco: rerouting [llength $marked] nets with markers: [join $marked { }]"
  foreach name $marked {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $reports/e4_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
}

set antennas [check_antennas -report_file $reports/e4_route_antenna.rpt]
puts "eco: antenna violations: $antennas"
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}

eco_save e4_route
