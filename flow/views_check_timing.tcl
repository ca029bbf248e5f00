# Read-back of one corner's timing model

source flow/settings.tcl

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set tables $::env(VIEWS_CHECK_DIR)
set lib $views/${top}_$corner.lib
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

# Check that the model says it is an estimate, in its comment and in a header
set input [open $lib]
set head [read $input 4000]
close $input
judge {[regexp {comment : "Estimate[^"]*"} $head]} "[file tail $lib] has a comment that marks it an estimate"
judge {[regexp {/\* Estimate\.} $head]} "[file tail $lib] has a header that says why it is an estimate"

# Write a top that holds the block alone, with a port of its own for each signal pin of the LEF
set widths {}
set directions {}
set lef_signals {}
set input [open $tables/$top.pins]
while {[gets $input line] >= 0} {
  lassign $line kind name direction use
  if {$kind ne "pin" || $use in {POWER GROUND}} continue
  lappend lef_signals [list $name [string tolower $direction]]
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  dict set directions $name [string tolower $direction]
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} { dict set widths $name [expr {$bit + 1}] }
}
close $input
set lef_signals [lsort $lef_signals]
set wrapper $tables/views_top_$corner.v
set output [open $wrapper w]
puts $output "module views_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set width [dict get $widths $name]
  puts $output "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $output "  $top u_block ([join [lmap name [dict keys $directions] { string cat .$name ( $name ) }] {, }]);"
puts $output "endmodule"
close $output
puts "views check: wrote $wrapper with [dict size $directions] ports"

# Read the corner's libraries, the block's model and abstract, and link the top
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_lef $views/$top.lef
foreach library $::env(VIEWS_LIBS) { read_liberty $library }
read_liberty $lib
read_verilog $wrapper
link_design views_top
set cell [get_property [get_cells u_block] liberty_cell]
set library [expr {$cell eq "" ? "" : [get_name [get_property $cell library]]}]
judge {$library eq "${top}_$corner"} "u_block links to $top of library ${top}_$corner (found '$library')"

# Compare the model's pins with the LEF's signal pins
set lib_signals [lsort [lmap pin [get_lib_pins ${top}_$corner/$top/*] { list [get_name $pin] [get_property $pin direction] }]]
set only_lef [lmap pin $lef_signals { if {$pin in $lib_signals} continue; set pin }]
set only_lib [lmap pin $lib_signals { if {$pin in $lef_signals} continue; set pin }]
judge {![llength $only_lef] && ![llength $only_lib]} \
  "the model's [llength $lib_signals] pins match the LEF's [llength $lef_signals] signal pins in name and direction"
foreach pin [lrange $only_lef 0 4] { puts "views check:   only in the LEF: $pin" }
foreach pin [lrange $only_lib 0 4] { puts "views check:   only in the model: $pin" }

# Time the block's functional mode
set ::clock_tree_built 1
read_sdc $sdc_func
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops \
    -generated_clocks
}

# Accept only the ports and pins that the SDC bounds by a path delay, such as the asynchronous resets
set bounded {}
set unexplained {}
foreach line [split $setup_report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} continue
  set object [get_ports -quiet $name]
  if {$object eq ""} { set object [get_pins -quiet $name] }
  set delays [expr {$object eq "" ? {} : [find_timing_paths -through $object -path_delay max]}]
  if {[llength $delays] && [lsearch -exact [lmap path $delays { $path is_path_delay }] 0] < 0} {
    lappend bounded $name
  } else {
    lappend unexplained $name
  }
}
foreach line [split [string trim $setup_report] \n] { puts "views check:   $line" }
judge {![llength $unexplained]} "check_setup finds nothing unconstrained, unclocked or looped beyond the SDC's path delays\
  ([llength $unexplained] items: [lrange $unexplained 0 4])"
if {[llength $bounded]} { puts "views check: bounded by set_max_delay alone: [lsort -unique $bounded]" }

# Find the worst slack and the extreme figure of each kind at the block's inputs and the top's outputs. The figures
# leave out the paths that only a set_max_delay bounds. The port delays count from the clock at the block's pins,
# while the block's own budgets count from its mean register arrival.
set inputs [get_pins -of_objects [get_cells u_block] -filter "direction == input"]
set outputs [all_outputs]
set report $tables/views_top_$corner.rpt
file delete $report
set checked 0
foreach {kind delay to label extreme} [list \
  input_setup max $inputs "setup time" max \
  input_hold min $inputs "hold time" max \
  output_setup max $outputs "clock to output" max \
  output_hold min $outputs "clock to output" min] {
  set paths [find_timing_paths -to $to -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst {}
  foreach path $paths {
    incr checked
    set clock [get_name [$path target_clk]]
    set slack [sta::time_sta_ui [$path slack]]
    set figure [sta::time_sta_ui [expr {[string match input_* $kind] ? [$path margin] : [$path data_arrival_time]}]]
    set pin [get_full_name [$path pin]]
    if {![dict exists $worst $clock]} { dict set worst $clock [list $slack $pin "" ""] }
    lassign [dict get $worst $clock] worst_slack worst_pin figure_value figure_pin
    if {$slack < $worst_slack} { lassign [list $slack $pin] worst_slack worst_pin }
    if {![$path is_path_delay] && ($figure_value eq "" || [::tcl::mathfunc::$extreme $figure $figure_value] != $figure_value)} {
      lassign [list $figure $pin] figure_value figure_pin
    }
    dict set worst $clock [list $worst_slack $worst_pin $figure_value $figure_pin]
  }
  dict for {clock values} $worst {
    lassign $values slack pin figure figure_pin
    puts [format "views check: %s %-12s %-8s worst slack %7.1f ps at %-20s %s %s %6.1f ps at %s" \
      $corner $kind $clock $slack $pin [expr {$extreme eq "max" ? "largest" : "least"}] $label $figure $figure_pin]
  }
  judge {[dict size $worst] == 2} "$corner: the timer finds $kind paths of both clocks"
  sta::redirect_file_append_begin $report
  report_checks -to $to -path_delay $delay -format full_clock_expanded
  sta::redirect_file_end
}
puts "views check: $checked port paths timed, worst of each in $report"

puts "views check: timing $corner: $passes passed, $failures failed"
if {$failures} { error "views check: timing $corner: $failures failed" }
