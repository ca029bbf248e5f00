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

# Route once more the nets that still carry markers, from fresh wires
set marked {}
set drc [open $reports/5_2_route_drc.rpt]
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
  puts "rerouting [llength $marked] nets with markers: [join $marked { }]"
  foreach name $marked {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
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
