# Read-back of the netlist and the parasitics

source flow/settings.tcl

set views $::env(VIEWS_DIR)
set tables $::env(VIEWS_CHECK_DIR)
set failures 0
set passes 0

proc judge {test message} {
  if {[uplevel 1 [list expr $test]]} {
    incr ::passes
    puts "views check: pass: $message"
  } else {
    incr ::failures
    puts "views check: FAIL: $message"
  }
}

# Read the cells' abstracts and the slow corner's Liberty, which the netlist's cells need
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }

# Link the routed netlist. Linking stops on a cell that no library holds.
read_verilog $views/$top.v
link_design $top
set block [ord::get_db_block]
set instances [$block getInsts]
set unlinked [lmap instance [get_cells *] { if {[get_property $instance liberty_cell] ne ""} continue; get_full_name $instance }]
puts "views check: netlist $top linked, [llength $instances] instances, [llength [$block getNets]] nets"
judge {![llength $unlinked]} "every instance has a Liberty cell ([llength $unlinked] without: [lrange $unlinked 0 4])"

# Compare the ports with the LEF's signal pins, as the abstract check read them
set lef_ports {}
set input [open $tables/$top.pins]
while {[gets $input line] >= 0} {
  lassign $line kind name direction use
  if {$kind eq "pin" && $use ni {POWER GROUND}} { lappend lef_ports [list $name $direction] }
}
close $input
set netlist_ports [lmap bterm [$block getBTerms] { list [$bterm getName] [$bterm getIoType] }]
set lef_ports [lsort $lef_ports]
set netlist_ports [lsort $netlist_ports]
set only_lef [lmap port $lef_ports { if {$port in $netlist_ports} continue; set port }]
set only_netlist [lmap port $netlist_ports { if {$port in $lef_ports} continue; set port }]
judge {![llength $only_lef] && ![llength $only_netlist]} \
  "the netlist's [llength $netlist_ports] ports match the LEF's [llength $lef_ports] signal pins in name and direction"
foreach port [lrange $only_lef 0 4] { puts "views check:   only in the LEF: $port" }
foreach port [lrange $only_netlist 0 4] { puts "views check:   only in the netlist: $port" }

# Read each corner's parasitics and count the nets they leave without
foreach corner {slow typical fast} {
  set spef $views/${top}_$corner.spef
  set input [open $spef]
  set head [read $input 4000]
  close $input
  set design ""
  regexp {\*DESIGN\s+"?([^"\s]+)"?} $head -> design
  judge {$design eq $top} "[file tail $spef] names design $top (found '$design')"
  with_output_to_variable spef_messages { read_spef $spef }
  set complaints [lsearch -all -inline -regexp [split $spef_messages \n] {WARNING|ERROR}]
  judge {![llength $complaints]} "[file tail $spef] reads without a warning ([llength $complaints] warnings)"
  foreach line [lrange $complaints 0 4] { puts "views check:   $line" }
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  puts [lindex [split [string trim $report] \n] 0]

  # Drivers of nets without loads carry no wire, so only a loaded net without parasitics counts
  set dangling 0
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {![string match */* $name] || [string match "Found *" $name]} continue
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    } else {
      incr dangling
    }
  }
  judge {[regexp {Found \d+ unannotated} $report] && ![llength $missing]} \
    "[file tail $spef] annotates every loaded net ([llength $missing] without, $dangling drivers without loads)"
  foreach name [lrange $missing 0 4] { puts "views check:   no parasitics at $name" }
}

puts "views check: netlist: $passes passed, $failures failed"
if {$failures} { error "views check: netlist: $failures failed" }
