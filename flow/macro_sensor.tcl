# Droop sensor placement and SRAM pin room

# Place the sensor
set sensor [lindex [dict values [find_macros {u_droop_if\.u_sensor}]] 0]
lassign [macro_size $sensor] sensor_width sensor_height
set die [$block getDieArea]
set sensor_x [snap [expr {[lindex $sensor_centre 0] * [$die dx] / double($dbu) - $sensor_width / 2}] 0.036 round]
set sensor_y [snap [expr {[lindex $sensor_centre 1] * [$die dy] / double($dbu) - $sensor_height / 2}] 0.048 round]
puts "Droop sensor"
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0 -exact

# Make the keep-out both a hard blockage and a halo, so that row cutting leaves no tap inside it either
set box [$sensor getBBox]
set keepout [expr {round($sensor_keepout * $dbu)}]
odb::dbBlockage_create $block \
  [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
  [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
odb::dbBox_create $sensor $keepout $keepout $keepout $keepout
puts [format "  %-48s %8.3f %8.3f R0, keep-out %.1f um" u_droop_if.u_sensor \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $sensor_keepout]

# Check the room on each pin side for hold buffers, about five an input pin
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu) / $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
puts "Hold-buffer room on the pin side"
foreach inst $macros {
  set master [$inst getMaster]
  if {[$master getName] eq [[$sensor getMaster] getName]} continue
  set inputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} { incr inputs }
  }
  set box [$inst getBBox]
  set height [expr {[$box dy] / double($dbu)}]
  set need [expr {$hold_buffers_per_pin * $inputs * $buffer_area / $height / $place_density + $row_halo}]
  set west [expr {[$inst getOrient] eq "R0"}]
  set room [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other eq $inst || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
    if {$west && [$obox xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$obox xMax])}]
    } elseif {!$west && [$obox xMin] >= [$box xMax]} {
      set room [expr {min($room, [$obox xMin] - [$box xMax])}]
    }
  }
  set room [expr {$room / double($dbu)}]
  if {$room < $need} {
    error [format "%s has %.2f um beside its pins and needs %.2f" [$inst getName] $room $need]
  }
}
puts "  every SRAM has room for $hold_buffers_per_pin buffers an input pin"
