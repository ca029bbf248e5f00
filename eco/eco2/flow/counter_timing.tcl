# STATUS3 counters' worst setup and hold, on the router's extraction

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $::env(COUNTER_TIMING_BLOCK)/6_final.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/wire_rc.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Report each counter's worst path into its bits, setup at SS and hold at FF
foreach counter {reports_sent reports_omitted} {
  foreach {scene delay} {func_slow max func_fast min} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -to [get_pins "u_csi_sched.${counter}*/D"]] 0]
    if {$path eq ""} { error "counter timing: no path into $counter" }
    puts [format "counter timing: %-15s %-9s %s slack %6.1f ps from %s" $counter $scene $delay \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
