# ECO repair and global routing of the changed nets

source eco/flow/settings.tcl
eco_open $build/e2_place.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/wire_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set added [eco_read_list $build/eco/added_import.txt]
set is_new [dict create]
foreach name $added { dict set is_new $name 1 }

# Keep repair off the released cells, so that none is sized, moved or removed
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco: [llength $held] released cells kept from repair"
eco_keep_port_paths $block 1

# Route every net globally, for guides and estimates. Released nets keep their wires.
global_route -congestion_report_file $reports/e3_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Report the edit's timing before repair
proc report_scenes {label} {
  global reports
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {check side} {setup max hold min} {
      puts [format "eco %s: %s_ws_%s_ps %.1f" $label $check $scene [worst_slack -$side -scene $scene]]
    }
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/e3_${label}_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/e3_${label}_hold_$scene.txt
  }
}
report_scenes before_repair

# Repair slew, load and setup of the new logic, and route what repair changes. Hold waits for the extracted wires,
# because at global route the estimates showed hold misses on released crossing paths that the extracted release
# meets, and padding them cost 150 buffers.
# Lock the released cells through repair as well as legalization, because repair legalizes around the cells that
# it inserts and moved 17 released neighbours by a site.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $reports/e3_grt_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_scenes after_repair

# Count what repair added, under the ECO prefix
set repair_added {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $is_new [$inst getName]]} {
    set name $eco_prefix[$inst getName]
    if {![$inst rename $name]} {
      error "eco: could not rename [$inst getName]"
    }
    lappend repair_added $name
  }
}
puts "eco: repair added [llength $repair_added] cells"
eco_write_list $build/eco/added_grt.txt [concat $added $repair_added]

foreach inst $held {
  $inst setDoNotTouch 0
}
eco_keep_port_paths $block 0
eco_save e3_grt
