# Read-back of the abstracts

source flow/settings.tcl

set views $::env(VIEWS_DIR)
set tables $::env(VIEWS_CHECK_DIR)
file mkdir $tables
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

proc microns {value} { format %.3f [ord::dbu_to_microns $value] }

proc box_text {box} {
  join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

# {name {direction use layers boxes}} of a LEF master's pins
proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set layers {}
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        lappend boxes [box_text $box]
      }
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort -unique $layers] [lsort $boxes]]
  }
  return $pins
}

# Read the kit's abstracts, the SRAMs' and the two handed-off LEFs
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef [lsearch -all -inline -not $macro_lefs *droop_sensor*] { read_lef $lef }
read_lef $views/droop_sensor.lef
read_lef $views/$top.lef

# Block abstract
set master [[ord::get_db] findMaster $top]
judge {$master ne "NULL"} "$views/$top.lef holds macro $top"
if {$master eq "NULL"} { error "views check: no macro $top, nothing more to compare" }
set lef_size [list [microns [$master getWidth]] [microns [$master getHeight]]]
set lef_pins [master_pins $master]
puts "views check: LEF $top is [join $lef_size { x }] um, class [$master getType], [dict size $lef_pins] pins"

# Routed block
read_def $build/6_final.def
set block [ord::get_db_block]
set die [$block getDieArea]
set def_size [list [microns [$die dx]] [microns [$die dy]]]
puts "views check: DEF [$block getName] is [join $def_size { x }] um, [llength [$block getBTerms]] pins"
judge {[$block getName] eq [$master getName]} "cell name [$master getName] in the LEF and the routed DEF"
judge {$lef_size eq $def_size} "size [join $lef_size { x }] um in the LEF, [join $def_size { x }] um in the DEF"

# Compare every pin's direction, use, layers and, for signals, shapes
set def_pins {}
foreach bterm [$block getBTerms] {
  set layers {}
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      lappend boxes [box_text $box]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort -unique $layers] [lsort $boxes]]
}
set missing [lmap name [dict keys $def_pins] { if {[dict exists $lef_pins $name]} continue; set name }]
set extra [lmap name [dict keys $lef_pins] { if {[dict exists $def_pins $name]} continue; set name }]
judge {![llength $missing]} "every DEF pin is in the LEF (missing: [llength $missing] [lrange $missing 0 4])"
judge {![llength $extra]} "every LEF pin is in the DEF (extra: [llength $extra] [lrange $extra 0 4])"
set differing {}
dict for {name lef} $lef_pins {
  if {![dict exists $def_pins $name]} continue
  lassign $lef direction use layers boxes
  lassign [dict get $def_pins $name] def_direction def_use def_layers def_boxes
  if {$direction ne $def_direction || $use ne $def_use || $layers ne $def_layers} {
    lappend differing "$name: LEF $direction $use $layers, DEF $def_direction $def_use $def_layers"
  } elseif {$use ni {POWER GROUND} && $boxes ne $def_boxes} {
    lappend differing "$name: LEF shapes $boxes, DEF shapes $def_boxes"
  }
}
judge {![llength $differing]} "pins agree in direction, use, layer and shape ([llength $differing] differ)"
foreach line [lrange $differing 0 9] { puts "views check:   $line" }

# Count the block's pins by layer
set by_layer {}
dict for {name lef} $lef_pins { dict lappend by_layer [join [lindex $lef 2] +] $name }
dict for {layers names} $by_layer { puts "views check: LEF pins on $layers: [llength $names]" }

# Write the block's pins for the GDS and netlist checks
set table [open $tables/$top.pins w]
puts $table "macro $top [join $lef_size { }]"
dict for {name lef} $lef_pins {
  lassign $lef direction use layers boxes
  puts $table "pin $name $direction $use [join $layers +] [lindex $boxes 0]"
}
close $table

# Sensor abstract against its Liberty at every corner
set sensor [[ord::get_db] findMaster droop_sensor]
judge {$sensor ne "NULL"} "$views/droop_sensor.lef holds macro droop_sensor"
if {$sensor eq "NULL"} { error "views check: no macro droop_sensor" }
set sensor_size [list [microns [$sensor getWidth]] [microns [$sensor getHeight]]]
set sensor_pins [master_pins $sensor]
set lef_signals [lsort [lmap {name pin} $sensor_pins {
  if {[lindex $pin 1] in {POWER GROUND}} continue
  list $name [string tolower [lindex $pin 0]]
}]]
puts "views check: LEF droop_sensor is [join $sensor_size { x }] um, [llength $lef_signals] signal pins"
foreach corner {ss tt ff} {
  set library droop_sensor_$corner
  read_liberty $views/$library.lib
  set lib_signals [lsort [lmap pin [get_lib_pins $library/droop_sensor/*] {
    list [get_name $pin] [get_property $pin direction]
  }]]
  judge {$lib_signals eq $lef_signals} "$library.lib has the LEF's [llength $lef_signals] signal pins and directions"
}

# Write the sensor's pins for the GDS and Verilog checks
set table [open $tables/droop_sensor.pins w]
puts $table "macro droop_sensor [join $sensor_size { }]"
dict for {name pin} $sensor_pins {
  lassign $pin direction use layers boxes
  puts $table "pin $name $direction $use [join $layers +] [lindex $boxes 0]"
}
close $table

puts "views check: abstracts: $passes passed, $failures failed"
if {$failures} { error "views check: abstracts: $failures failed" }
