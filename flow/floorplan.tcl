# Floorplan

source flow/settings.tcl

# Read the views and the netlist
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth/$top.v
link_design $top
read_sdc $sdc_func
source flow/wire_rc.tcl

# Measure the synthesized area
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} { incr scan_flops }
}
set scan_step [expr {double([[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth] - [[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] getWidth]) * 0.27 / $dbu}]
set scan_area [expr {$scan_flops * $scan_step}]
set repair_area [expr {$repair_allowance * $cell_area}]

# Size the die at the target utilization, allowing for the scan swap and placement repair; the clock tree comes on top.
# The die has the aspect ratio, and the core lies a margin inside it.
set core_area [expr {($cell_area + $scan_area + $repair_area + $macro_area) / $target_utilization}]
set margin $die_margin
set b [expr {(1 + $aspect_ratio) * 2 * $margin}]
set c [expr {4 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect_ratio * $c)) / (2 * $aspect_ratio)}]
set die_width [expr {$aspect_ratio * $die_height}]

# Take the frozen outline, or one given for a trial
if {[llength $die_size]} {
  lassign $die_size die_width die_height
}
if {[info exists ::env(DIE_SIZE)]} {
  lassign $::env(DIE_SIZE) die_width die_height
}
set die_width [expr {round($die_width / 0.432) * 0.432}]
set die_height [expr {round($die_height / 2.16) * 2.16}]

# Record the sizing
file mkdir $build/reports
set sizing [open $build/reports/1_floorplan_sizing.txt w]
foreach {label value} [list \
  cell_area_um2 [format %.1f $cell_area] \
  scan_flops $scan_flops \
  scan_area_um2 [format %.1f $scan_area] \
  repair_area_um2 [format %.1f $repair_area] \
  macro_area_um2 [format %.1f $macro_area] \
  die_um [format "%.3f x %.3f" $die_width $die_height] \
  core_area_um2 [format %.1f [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]]] {
  puts $sizing [format "%-16s %s" $label $value]
  puts [format "%-16s %s" $label $value]
}
close $sizing

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the macros and the sensor's keep-out
source flow/macros.tcl

# Add taps after the macros, so that rows are cut around them
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo

source flow/pins.tcl
source flow/power.tcl

file mkdir $build
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
