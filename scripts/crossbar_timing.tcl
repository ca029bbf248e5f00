# Snapshot read crossbar timing

set libs $::env(CROSSBAR_LIBS)
set spef $::env(CROSSBAR_SPEF)
set def $::env(CROSSBAR_DEF)
set report $::env(CROSSBAR_REPORT)

# Read the routed block with the parasitics of sign-off
foreach lib $libs { read_liberty $lib }
foreach lef $::env(CROSSBAR_LEFS) { read_lef $lef }
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the distance between two instances' origins in um
proc distance {from to} {
  global block dbu
  set a [$block findInst $from]
  set b [$block findInst $to]
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}
}

# Find the worst setup path into a set of pins
proc worst_into {pins} {
  if {![llength $pins]} {
    error "crossbar timing: no endpoint pins"
  }
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  set start [get_full_name [get_property [get_property $path startpoint] instance]]
  set end [get_full_name [get_property [get_property $path endpoint] instance]]
  list [get_property $path slack] $start $end [distance $start $end]
}

set out [open $report w]
puts $out "Snapshot read crossbar, func at the slow corner, worst setup slack of each engine"
set engines 0
for {set engine 0} {[llength [get_pins -quiet "g_engine\\\[$engine\\\].u_mx_engine.operand*/D"]]} {incr engine} {
  incr engines

  # Stage 1: the engine's address register to the bank request registers
  set requests [get_pins -quiet -of_objects [get_cells -quiet u_snap_store.g_bank*.stage_*] -filter "direction == input"]
  set sources [get_cells -quiet "g_engine\\\[$engine\\\].u_mx_engine.rd_*"]
  set path [find_timing_paths -from $sources -to $requests -path_delay max -group_path_count 1]
  set start [get_full_name [get_property [get_property $path startpoint] instance]]
  set end [get_full_name [get_property [get_property $path endpoint] instance]]
  set line [format "engine %d stage 1  slack %6.1f ps  %6.1f um  %s -> %s" $engine [get_property $path slack] \
    [distance $start $end] $start $end]
  puts $out $line
  puts "crossbar timing: $line"

  # Stage 4: the bank output registers to the engine's operand register
  lassign [worst_into [get_pins -quiet "g_engine\\\[$engine\\\].u_mx_engine.operand*/D"]] slack start end length
  set line [format "engine %d stage 4  slack %6.1f ps  %6.1f um  %s -> %s" $engine $slack $length $start $end]
  puts $out $line
  puts "crossbar timing: $line"
}
close $out
if {$engines == 0} {
  error "crossbar timing: no engine found"
}
puts "crossbar timing: $engines engines, report in $report"
