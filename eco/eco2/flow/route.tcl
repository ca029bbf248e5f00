# ECO 2 routing of the changed nets alone

source flow/settings.tcl

# Read the edited base from DEF in a scratch session
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $build/e1_edit.def
set block [ord::get_db_block]
set changed [dict create]
set stream [open $build/eco/changed_nets.txt]
foreach name [split [string trim [read $stream]] \n] { dict set changed $name 1 }
close $stream

# Hold every other net: its wires become special wiring, which the router keeps and routes around
set held 0
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held, [dict size $changed] to route"

# Each pin of a changed net is reached on M2 only, at the base's VIA12 on it: the pin leaves the net for this
# session, and a block pin on the via's M2 enclosure (with a spare pin's M2 stub) stands in for it. The router then
# adds no M1 shape; the splice puts the VIA12s and stubs back.
set m2 [[ord::get_db_tech] findLayer M2]
set count 0
set stream [open $build/eco/pin_vias.txt]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string match net\t* $line] || [string trim $line] eq ""} continue
  lassign [split $line \t] name instance pin via x y far
  set net [$block findNet $name]
  set inst [$block findInst $instance]
  if {$net eq "NULL" || $inst eq "NULL"} { error "eco: $name or $instance of the pin vias is not in the edit" }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  set bterm [odb::dbBTerm_create $net eco_pin_[incr count]]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m2 [expr {min($x - 14, $far - 9)}] [expr {$y - 9}] [expr {max($x + 14, $far + 9)}] \
    [expr {$y + 9}]
  $bpin setPlacementStatus FIRM
}
close $stream
puts "eco: $count pins of changed nets stand in for by M2 block pins"

# Route the changed nets on the allowed layers
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -droute_end_iter $eco_route_iterations -output_drc $build/reports/e2_route_drc.rpt -verbose 1

# Check that every changed net is routed
set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    puts "eco: $name is not routed"
    incr unrouted
  }
}
if {$unrouted} { error "eco: $unrouted changed nets not routed" }
write_def $build/e2_route.def
