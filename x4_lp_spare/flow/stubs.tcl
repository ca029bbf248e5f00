# Stubs on the spare cells' pins. Every M1 pin of a spare (each input, each output and the tie cell's output) gets a
# VIA12 on one of its access points and a short M2 stub, placed so that each stands clear of every other spare pin's
# stub as though all were on nets of their own. A later metal-only change then reaches any spare pin on M2 through
# the VIA12 that the base already has, and adds no M1 shape.
#
# An output gets a net of its own, named after the spare and its pin, which holds the stub. An input and the tie
# cell's output stay on the cluster's tie net. For the router a block pin on the stub's M2 stands in for each pin, and
# once it has routed, spare_stubs_join takes the block pins off, puts the pins back on their nets and adds the stubs
# to their wiring. spare_stubs_place runs in the detailed-routing session ahead of the router; the final stage's
# repair may move wires that touch a stub, and spare_stubs_restore then routes those nets to the listed stubs again.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set via12 [$tech findVia VIA12]
if {$m1 eq "NULL" || $m2 eq "NULL" || $via12 eq "NULL"} { error "stubs: no M1, M2 or VIA12 in the technology" }

# A pin whose own shapes reach M2 (the scan flop's D, SI and SE) is met on M2 and needs no stub
proc stub_m2_pin {iterm} {
  upvar #0 m2 m2
  foreach geometry [$iterm getGeometries] {
    if {[lindex $geometry 0] eq $m2} { return 1 }
  }
  return 0
}

# Take a pin off its net, or put it on one, past the dont_touch flags of its cell and the net
proc stub_reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
  }
  $inst setDoNotTouch $held
}

# For the router, a block pin on a stub's M2 in place of its pin
proc stub_stand_in {iterm name box} {
  upvar #0 block block m2 m2 stub_stand_ins count
  set net [$block findNet $name]
  stub_reconnect $iterm NULL
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set bterm [odb::dbBTerm_create $net "stub_[incr count]"]
  $net setDoNotTouch $held
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m2 {*}$box
  $bpin setPlacementStatus FIRM
}
set stub_stand_ins 0

# M2 box of a stub
proc stub_box {x y far} {
  list [expr {min($x - 14, $far - 9)}] [expr {$y - 9}] [expr {max($x + 14, $far + 9)}] [expr {$y + 9}]
}

# An access point in the block's coordinates (the database keeps it relative to the instance's placed origin)
proc stub_point {inst point} {
  lassign [$inst getLocation] x y
  lassign [$point getPoint] dx dy
  list [expr {$x + $dx}] [expr {$y + $dy}]
}

# M2 spans taken on each track by the stubs placed so far. A new stub keeps the M2 end-of-line distance from them on
# its own track, and on the tracks beside it either runs alongside a stub or keeps the corner distance from it.
set stub_taken [dict create]
proc stub_fits {y lo hi} {
  upvar #0 stub_taken taken spare_stub_gap gap spare_stub_corner corner spare_stub_pitch pitch
  foreach {track apart} [list $y $gap [expr {$y - $pitch}] $corner [expr {$y + $pitch}] $corner] {
    if {![dict exists $taken $track]} continue
    foreach span [dict get $taken $track] {
      lassign $span a b
      set overlap [expr {$lo < $b && $a < $hi}]
      if {$track == $y ? ($lo < $b + $apart && $a < $hi + $apart) : (!$overlap && $lo < $b + $apart && $a < $hi + $apart)} {
        return 0
      }
    }
  }
  return 1
}

# Place each stub at the access point nearest the preferred one where it fits, pointing into its cell first. The
# VIA12's M2 enclosure reaches 14 nm either side; the stub runs spare_stub_length further, for M2's minimum area.
# Returns the via's place, the stub's far end and its M2 box.
proc place_stub {iterm} {
  upvar #0 m1 m1 stub_taken taken spare_stub_length length
  set inst [$iterm getInst]
  lassign [$inst getLocation] left
  set centre [expr {$left + [[$inst getMaster] getWidth] / 2}]
  set preferred [lindex [$iterm getPrefAccessPoints] 0]
  if {$preferred eq ""} { error "stubs: [$iterm getName] has no access point" }
  lassign [stub_point $inst $preferred] px py
  set candidates {}
  foreach point [$iterm getAccessPoints] {
    if {![$point hasAccess] || [$point getLayer] ne $m1} continue
    lassign [stub_point $inst $point] x y
    lappend candidates [list [expr {abs($x - $px) + abs($y - $py)}] $x $y]
  }
  foreach candidate [lsort -integer -index 0 [lsort -unique $candidates]] {
    lassign $candidate distance x y
    set inward [expr {$x > $centre ? -$length : $length}]
    foreach dx [list $inward [expr {-$inward}]] {
      set lo [expr {min($x - 14, $x + $dx - 9)}]
      set hi [expr {max($x + 14, $x + $dx + 9)}]
      if {![stub_fits $y $lo $hi]} continue
      dict lappend taken $y [list $lo $hi]
      return [list $x $y [expr {$x + $dx}] [list $lo [expr {$y - 9}] $hi [expr {$y + 9}]]]
    }
  }
  error "stubs: no stub fits on [$iterm getName]"
}

# Add a stub to a net's wiring: a path from the pin on M1 through the VIA12 to the far end on M2
proc draw_stub {net x y far} {
  upvar #0 m1 m1 via12 via12
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath $m1 ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via12
  $encoder addPoint $far $y
  $encoder end
}

# Place the stubs and put block pins in for their pins, ahead of the router: tie net pins first, in a fixed order,
# then the outputs, each on a net of its own created here
proc spare_stubs_place {} {
  upvar #0 block block spare_stubs spare_stubs
  set output_stubs {}
  set tie_stubs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [stub_m2_pin $iterm]} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && ![string match *_tielo $name]} {
        if {$net ne "NULL"} { error "stubs: output [$iterm getName] of a spare is connected to [$net getName]" }
        set net [odb::dbNet_create $block "${name}_[string tolower [[$iterm getMTerm] getName]]"]
        stub_reconnect $iterm $net
        $net setDoNotTouch 1
        lappend output_stubs $iterm
      } elseif {$net ne "NULL" && [string match spare_*_tie [$net getName]]} {
        lappend tie_stubs $iterm
      }
    }
  }
  pin_access
  set spare_stubs {}
  foreach iterm [concat $tie_stubs $output_stubs] {
    lassign [place_stub $iterm] x y far
    set name [[$iterm getNet] getName]
    lappend spare_stubs [list $iterm $name $x $y $far]
    stub_stand_in $iterm $name [stub_box $x $y $far]
  }
  puts "stubs: [llength $output_stubs] spare outputs on nets of their own and [llength $tie_stubs] tie net pins, met\
    by block pins for the router"
}

# After routing: the pins back on their nets in place of their block pins, each with its stub
proc spare_stubs_join {} {
  upvar #0 block block spare_stubs spare_stubs
  foreach bterm [$block getBTerms] {
    if {![string match stub_* [$bterm getName]]} continue
    set net [$bterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
    $net setDoNotTouch $held
  }
  foreach stub $spare_stubs {
    lassign $stub iterm name x y far
    set net [$block findNet $name]
    if {[$iterm getNet] eq "NULL"} {
      stub_reconnect $iterm $net
      draw_stub $net $x $y $far
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} { $net setDoNotTouch 1 }
  }
}

# The stubs, for the floorplan check and for an ECO on this base: instance, pin, net, via place and far end
proc spare_stubs_write {path} {
  upvar #0 spare_stubs spare_stubs
  set stream [open $path w]
  puts $stream "# Written by x4_lp_spare/flow/stubs.tcl: the spare pins' stubs, VIA12 at x y and M2 to far (dbu)"
  puts $stream "instance\tpin\tnet\tx\ty\tfar"
  foreach stub $spare_stubs {
    lassign $stub iterm name x y far
    puts $stream [join [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name $x $y $far] \t]
  }
  close $stream
}

# Stubs not in place: the pin off its listed net, or its net's VIA12s on the pin other than the listed one alone
proc spare_stubs_missing {} {
  upvar #0 block block spare_stubs spare_stubs via12 via12 m1 m1
  set vias [dict create]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach name [lsort -unique [lmap stub $spare_stubs { lindex $stub 1 }]] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] && [$shape getTechVia] eq $via12} { dict lappend vias $name [$shape getViaXY] }
    }
  }
  set missing {}
  foreach stub $spare_stubs {
    lassign $stub iterm name x y
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name || ![dict exists $vias $name]} {
      lappend missing [$iterm getName]
      continue
    }
    set on_pin {}
    foreach point [dict get $vias $name] {
      lassign $point px py
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {$layer eq $m1 && $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          lappend on_pin $point
          break
        }
      }
    }
    if {[lsort -unique $on_pin] ne [list [list $x $y]]} { lappend missing [$iterm getName] }
  }
  return $missing
}

# Read the stub list back, for a later stage of the base
proc spare_stubs_read {path} {
  upvar #0 block block spare_stubs spare_stubs
  set spare_stubs {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match instance\t* $line]} continue
    lassign [split $line \t] instance pin name x y far
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [$block findNet $name] eq "NULL"} {
      error "stubs: $path lists $instance/$pin on $name, which the design lacks"
    }
    lappend spare_stubs [list [$inst findITerm $pin] $name $x $y $far]
  }
  close $stream
  if {![llength $spare_stubs]} { error "stubs: $path lists no stub" }
}

# After a repair that may move wires beside the stubs: the nets whose stubs are no longer as listed are routed to
# them again, from block pins on the listed stubs, and the router moves other wires out of their way
proc spare_stubs_restore {path args} {
  upvar #0 block block spare_stubs spare_stubs
  spare_stubs_read $path
  set missing [spare_stubs_missing]
  set nets [dict create]
  foreach stub $spare_stubs {
    lassign $stub iterm name x y far
    if {[lsearch -exact $missing [$iterm getName]] >= 0} { dict set nets $name 1 }
  }
  puts "stubs: [llength $missing] of [llength $spare_stubs] moved by the repair, on [dict size $nets] nets"
  if {![dict size $nets]} { return 0 }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net setDoNotTouch $held
  }
  foreach stub $spare_stubs {
    lassign $stub iterm name x y far
    if {[dict exists $nets $name]} { stub_stand_in $iterm $name [stub_box $x $y $far] }
  }
  detailed_route {*}$args
  spare_stubs_join
  set missing [spare_stubs_missing]
  if {[llength $missing]} { error "stubs: [llength $missing] still not in place: [lrange $missing 0 9]" }
  puts "stubs: [llength $spare_stubs] in place"
  return [dict size $nets]
}
