# Placement with spare cells

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/2_scan.odb
read_sdc $sdc_func
source flow/wire_rc.tcl
set_dont_use [concat $dont_use $place_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location, then let the placer settle the new latches and buffers
set ::env(SCAN_CHAIN_FILE) $build/scan_chains.txt
source scripts/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density
write_db $build/3_1_stitched.odb

# Create the spare-cell clusters on free sites, held in place from here on
source flow/spares.tcl
write_db $build/3_2_spares.odb

# Buffer every port. scan_en is constant in this mode, so it gets its buffer by hand.
buffer_ports
insert_buffer -net scan_en -buffer_cell $port_buffer_cell -buffer_name scan_en_buffer -net_name scan_en_buffered

# Repair slew, capacitance and fan-out, then setup, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Tie the new cells to the supplies
global_connect

# Report timing at the slow corner, and area
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/3_place_hold.txt

# Count cells, SLVT share and utilization
set block [ord::get_db_block]
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set summary [open $reports/3_place_summary.txt w]
foreach {label value} [list \
  wns_ps [format %.1f [worst_slack -max]] \
  tns_ps [format %.1f [total_negative_slack -max]] \
  utilization_pct [format %.1f $utilization] \
  cells $cells \
  slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]] {
  puts $summary [format "%-16s %s" $label $value]
  puts [format "%-16s %s" $label $value]
}
close $summary

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
