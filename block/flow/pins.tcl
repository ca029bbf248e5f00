# Pin placement from release 1.0's table

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Put every signal pin on release 1.0's layer and rectangle, so that the chip takes the block unchanged
set table [open block/pins.txt]
set placed 0
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} {
    if {[regexp {units (\d+) per um} $line -> units] && $units != $dbu} {
      error "pins: the table has $units units per um and the database $dbu"
    }
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2 status
  set term [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$term eq "NULL" || $layer eq "NULL"} {
    error "pins: no port $name or layer $layer_name"
  }
  if {[llength [$term getBPins]]} {
    error "pins: $name is placed already"
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
  # The database calls DEF's FIXED status FIRM
  $pin setPlacementStatus [string map {FIXED FIRM} $status]
  incr placed
}
close $table

# Fail on a port that the table leaves out
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![llength [$term getBPins]]} {
    error "pins: no place for [$term getName] in block/pins.txt"
  }
}
puts "pins: $placed pins placed as in release 1.0"

# Write the pin order for integration, edge by edge and counterclockwise from the south-west corner
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {$y < 1.0} {
      lappend pins [list 0 $x south [$term getName] $x $y [$layer getName]]
    } elseif {$x > $width - 1.0} {
      lappend pins [list 1 $y east [$term getName] $x $y [$layer getName]]
    } elseif {$y > $height - 1.0} {
      lappend pins [list 2 [expr {-$x}] north [$term getName] $x $y [$layer getName]]
    } else {
      lappend pins [list 3 [expr {-$y}] west [$term getName] $x $y [$layer getName]]
    }
  }
}
file mkdir $build
set order [open $build/pin_order.txt w]
puts $order [format "%-6s %-20s %10s %10s %s" edge pin x_um y_um layer]
foreach pin [lsort -index 0 -integer [lsort -index 1 -real $pins]] {
  lassign $pin side key edge name x y layer
  puts $order [format "%-6s %-20s %10.3f %10.3f %s" $edge $name $x $y $layer]
}
close $order
