# Read-back of one corner's shift-mode timing model

source flow/settings.tcl

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set tables $::env(VIEWS_CHECK_DIR)
set library ${top}_shift_$corner
set lib $views/$library.lib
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

# Stop when the model or the abstract check's pin table is missing
foreach file [list $lib $tables/$top.pins $views/$top.lef] {
  if {![file readable $file]} {
    error "views check: shift $corner: can't read $file"
  }
}

# Check that the model says it is an estimate, in its comment and in a header
set input [open $lib]
set head [read $input 4000]
close $input
judge {[regexp {comment : "Estimate[^"]*"} $head]} "[file tail $lib] has a comment that marks it an estimate"
judge {[regexp {/\* Estimate\. Shift mode} $head]} "[file tail $lib] has a header that says it is a shift-mode estimate"

# Read the LEF's signal pins, as the abstract check wrote them
set lef_signals {}
set buses {}
set input [open $tables/$top.pins]
while {[gets $input line] >= 0} {
  lassign $line kind name direction use
  if {$kind ne "pin" || $use in {POWER GROUND}} continue
  lappend lef_signals [list $name [string tolower $direction]]
  set bus $name
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
  if {![dict exists $buses $bus]} {
    dict set buses $bus [list [string tolower $direction] 0]
  }
  lassign [dict get $buses $bus] bus_direction width
  dict set buses $bus [list $bus_direction [expr {max($width, $bit + 1)}]]
}
close $input
set lef_signals [lsort $lef_signals]

# Write a top that holds the block alone, with a port of its own for each signal of the LEF
set wrapper $tables/views_top_shift_$corner.v
set output [open $wrapper w]
puts $output "module views_top ([join [dict keys $buses] {, }]);"
dict for {bus shape} $buses {
  lassign $shape direction width
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $output "  $direction $range$bus;"
}
puts $output "  $top u_block ([join [lmap bus [dict keys $buses] { string cat .$bus ( $bus ) }] {, }]);"
puts $output "endmodule"
close $output
puts "views check: wrote $wrapper with [dict size $buses] ports"

# Read the corner's libraries, the block's shift model and abstract, and link the top
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_lef $views/$top.lef
foreach file $::env(VIEWS_LIBS) { read_liberty $file }
read_liberty $lib
read_verilog $wrapper
link_design views_top
set cell [get_property [get_cells u_block] liberty_cell]
set linked [expr {$cell eq "" ? "" : [get_name [get_property $cell library]]}]
judge {$linked eq $library} "u_block links to $top of library $library (found '$linked')"

# Compare the model's pins with the LEF's signal pins
set lib_signals [lsort [lmap pin [get_lib_pins $library/$top/*] { list [get_name $pin] [get_property $pin direction] }]]
set only_lef [lmap pin $lef_signals { if {$pin in $lib_signals} continue; set pin }]
set only_lib [lmap pin $lib_signals { if {$pin in $lef_signals} continue; set pin }]
judge {![llength $only_lef] && ![llength $only_lib]} \
  "the model's [llength $lib_signals] pins match the LEF's [llength $lef_signals] signal pins in name and direction"
foreach pin [lrange $only_lef 0 4] { puts "views check:   only in the LEF: $pin" }
foreach pin [lrange $only_lib 0 4] { puts "views check:   only in the model: $pin" }

# Time the block's shift mode
set ::clock_tree_built 1
read_sdc $sdc_shift
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops \
    -generated_clocks
}
set items [lmap line [split $setup_report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} continue
  set name
}]
foreach line [split [string trim $setup_report] \n] { puts "views check:   $line" }
judge {![llength $items]} "check_setup finds nothing unconstrained, unclocked or looped in shift\
  ([llength $items] items: [lrange $items 0 4])"

# Check that every scan input of the block and every scan output of the top has a setup and a hold path
set scan_inputs [get_pins {u_block/scan_in[*] u_block/scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
foreach {label to} [list "scan input pin" $scan_inputs "scan output port" $scan_outputs] {
  foreach delay {max min} {
    set paths [find_timing_paths -to $to -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    set ends [lsort -unique [lmap path $paths { get_full_name [$path pin] }]]
    set clocks [lsort -unique [lmap path $paths { get_name [$path target_clk] }]]
    judge {[llength $to] > 0 && [llength $ends] == [llength $to]} \
      "$corner: $delay paths end at [llength $ends] of [llength $to] ${label}s (clocks [join $clocks {, }])"
  }
}

# Find the worst slack and the extreme figure of each kind at the block's inputs and the top's outputs, by clock
set inputs [get_pins -of_objects [get_cells u_block] -filter "direction == input"]
set outputs [all_outputs]
set report $tables/views_top_shift_$corner.rpt
file delete $report
set checked 0
foreach {kind delay to label extreme} [list \
  input_setup max $inputs "setup time" max \
  input_hold min $inputs "hold time" max \
  output_setup max $outputs "clock to output" max \
  output_hold min $outputs "clock to output" min] {
  set paths [find_timing_paths -to $to -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set worst {}
  foreach path $paths {
    incr checked
    set clock [get_name [$path target_clk]]
    set slack [sta::time_sta_ui [$path slack]]
    set figure [sta::time_sta_ui [expr {[string match input_* $kind] ? [$path margin] : [$path data_arrival_time]}]]
    set pin [get_full_name [$path pin]]
    if {![dict exists $worst $clock]} {
      dict set worst $clock [list $slack $pin $figure $pin]
      continue
    }
    lassign [dict get $worst $clock] worst_slack worst_pin figure_value figure_pin
    if {$slack < $worst_slack} {
      lassign [list $slack $pin] worst_slack worst_pin
    }
    if {[::tcl::mathfunc::$extreme $figure $figure_value] != $figure_value} {
      lassign [list $figure $pin] figure_value figure_pin
    }
    dict set worst $clock [list $worst_slack $worst_pin $figure_value $figure_pin]
  }
  dict for {clock values} $worst {
    lassign $values slack pin figure figure_pin
    puts [format "views check: shift %s %-12s %-8s worst slack %8.1f ps at %-20s %s %s %6.1f ps at %s" \
      $corner $kind $clock $slack $pin [expr {$extreme eq "max" ? "largest" : "least"}] $label $figure $figure_pin]
  }
  judge {[dict size $worst] == 2} "shift $corner: the timer finds $kind paths of both clocks"
  sta::redirect_file_append_begin $report
  report_checks -to $to -path_delay $delay -format full_clock_expanded
  sta::redirect_file_end
}
puts "views check: $checked port paths timed in shift, worst of each in $report"

puts "views check: shift timing $corner: $passes passed, $failures failed"
if {$failures} { error "views check: shift timing $corner: $failures failed" }
