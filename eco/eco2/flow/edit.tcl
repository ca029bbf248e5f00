# ECO 2 edit on the spare-cell base

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_db $eco_base/6_final.odb
source $build/eco/edits.tcl
set block [ord::get_db_block]
set changed [dict create]
set m1 [[ord::get_db_tech] findLayer M1]

# The VIA12s of the base that land on a pin, with the M2 of a spare output's stub: the new wiring starts from them,
# so that no M1 shape is added or moved
set pin_vias [dict create]
proc base_pin_vias {net iterm} {
  upvar #0 m1 m1
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    if {$layer eq $m1} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  set found {}
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} continue
    set via [$shape getTechVia]
    if {$via eq "NULL" || [$via getBottomLayer] ne $m1} continue
    lassign [$shape getViaXY] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend found [list [$via getName] $x $y]; break }
    }
  }
  return $found
}

# The base's stubs on the spare pins: VIA12 and far end of its M2 by instance and pin
set base_stubs [dict create]
set stream [open $eco_base/spare_stubs.txt]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string match instance\t* $line]} continue
  lassign [split $line \t] instance pin net x y far
  dict set base_stubs "$instance $pin" [list VIA12 $x $y $far]
}
close $stream
if {![dict size $base_stubs]} { error "eco: $eco_base/spare_stubs.txt lists no stub" }

# Where a pin meets its net in the base: a spare pin's stub, or the VIA12s that land on a pin of another cell
proc pin_joints {net iterm} {
  upvar #0 base_stubs base_stubs
  set key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  if {[dict exists $base_stubs $key]} { return [list [dict get $base_stubs $key]] }
  lmap via [base_pin_vias $net $iterm] { lassign $via name x y; list $name $x $y $x }
}

# A new net that a spare output drives takes the name of that output's stub net, which keeps its wiring and gains
# the new loads, so that no net is removed
set eco_alias [dict create]
foreach edit $eco_spare_edits {
  lassign $edit name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$block findNet $net] ne "NULL"} continue
    set stub [$iterm getNet]
    if {$stub ne "NULL" && [$stub getName] eq "${name}_[string tolower $pin]" && [llength [$stub getITerms]] == 1} {
      dict set eco_alias $net [$stub getName]
    }
  }
}
puts "eco: new nets on the stub nets of the spare outputs that drive them: $eco_alias"

# Connect a pin to a net by name, creating the net, and note both nets as changed
proc eco_connect {inst pin name} {
  upvar #0 block block changed changed eco_alias eco_alias
  if {[dict exists $eco_alias $name]} { set name [dict get $eco_alias $name] }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  upvar #0 pin_vias pin_vias
  set old [$iterm getNet]
  set key "[$inst getName] $pin"
  if {$old ne "NULL" && [$old getName] eq $name} {
    if {![dict exists $pin_vias $key]} { dict set pin_vias $key [pin_joints $old $iterm] }
    dict set changed $name 1
    return
  }
  if {$old ne "NULL"} {
    set stub [expr {[$old getName] eq "[$inst getName]_[string tolower $pin]" && [llength [$old getITerms]] == 1}]
    if {![dict exists $pin_vias $key]} { dict set pin_vias $key [pin_joints $old $iterm] }
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    if {$stub} {
      odb::dbNet_destroy $old
    } else {
      dict set changed [$old getName] 1
      $old setDoNotTouch $held
    }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set changed $name 1
}

# Rewire each spare that the change uses, with its dont_touch flag cleared first
set used {}
foreach edit $eco_spare_edits {
  lassign $edit name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} { error "eco: $name is not a spare of the base" }
  if {![$inst isDoNotTouch]} { error "eco: spare $name is not dont_touch in the base" }
  $inst setDoNotTouch 0
  foreach {pin net} $pins { eco_connect $inst $pin $net }
  lappend used $name
}

# Move the enable sinks onto the gated enables
foreach move $eco_pin_moves {
  lassign $move name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} { error "eco: cannot move a pin of $name" }
  eco_connect $inst $pin $net
}

# Free each gate whose output no longer has a load: its output is left open and it is held as a spare
set freed {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      error "eco: net $name has no load but a driver that cannot be freed"
    }
    $iterm disconnect
    $inst setDoNotTouch 1
    lappend freed [$inst getName]
  }
  dict unset changed $name
  odb::dbNet_destroy $net
}
puts "eco: [llength $used] spares used, [llength $eco_pin_moves] pins moved, [llength $freed] gates freed: $freed"

# The base VIA12 of every pin of a changed net: pins that stay on their net keep theirs. A pin with M2 shapes of its
# own (the scan flop's D and SI) is reached on M2 and needs none. Any other pin without one would need a new M1 shape,
# which this stage refuses.
proc m2_pin {iterm} {
  foreach geometry [$iterm getGeometries] {
    if {[[lindex $geometry 0] getName] eq "M2"} { return 1 }
  }
  return 0
}
set missing {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    if {![dict exists $pin_vias $key]} { dict set pin_vias $key [pin_joints $net $iterm] }
    if {![llength [dict get $pin_vias $key]] && ![m2_pin $iterm]} { lappend missing $key }
  }
}
if {[llength $missing]} { error "eco: [llength $missing] pins of changed nets have no VIA12 in the base: [lrange $missing 0 5]" }

# Take the wires off every changed net, which must have none above the new wiring's layers
set top [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
    } elseif {[$shape getTechVia] ne "NULL"} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [[$shape getVia] getTopLayer]
    }
    if {[$layer getRoutingLevel] > $top} {
      error "eco: changed net $name has wiring on [$layer getName], which this stage keeps off"
    }
  }
  odb::dbWire_destroy $wire
}
puts "eco: wires of [dict size $changed] changed nets cleared"

set stream [open $build/eco/changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
set stream [open $build/eco/pin_vias.txt w]
puts $stream "# Written by eco/eco2/flow/edit.tcl: the base VIA12s that the changed nets start from (dbu), with the far end"
puts $stream "# of a spare pin's M2 stub (x where there is none)"
puts $stream [join {net instance pin via x y far} \t]
foreach name [lsort [dict keys $changed]] {
  foreach iterm [[$block findNet $name] getITerms] {
    set key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    foreach joint [dict get $pin_vias $key] { puts $stream [join [list $name {*}$key {*}$joint] \t] }
  }
}
close $stream
set stream [open $build/eco/used_spares.txt w]
puts $stream [join $used \n]
close $stream
set stream [open $build/eco/freed_gates.txt w]
puts $stream [join $freed \n]
close $stream
write_db $build/e1_edit.odb
write_def $build/e1_edit.def
