# ECO 2 edit on the spare-cell base

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_db $eco_base/6_final.odb
source $build/eco/edits.tcl
set block [ord::get_db_block]
set changed [dict create]

# Connect a pin to a net by name, creating the net, and note both nets as changed
proc eco_connect {inst pin name} {
  upvar #0 block block changed changed
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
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
set stream [open $build/eco/used_spares.txt w]
puts $stream [join $used \n]
close $stream
set stream [open $build/eco/freed_gates.txt w]
puts $stream [join $freed \n]
close $stream
write_db $build/e1_edit.odb
write_def $build/e1_edit.def
