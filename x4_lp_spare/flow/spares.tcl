# Spare-cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Split the cluster's cells over two rows of about equal width
set spare_masters {}
set row_width {0 0}
set cluster_rows {{} {}}
foreach {role cell} $spare_roles {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "spares: no master $cell" }
  lappend spare_masters $role $master
}
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_R]
lappend spare_masters tielo $tie_master
foreach {role master} $spare_masters {
  set lower [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
  lset row_width $lower [expr {[lindex $row_width $lower] + [$master getWidth]}]
  lset cluster_rows $lower [concat [lindex $cluster_rows $lower] [list $role $master]]
}
set cluster_width [tcl::mathfunc::max {*}$row_width]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
puts [format "spares: %d cells a cluster in two rows of %.3f um" [llength [dict keys $spare_masters]] \
  [expr {$cluster_width / double($dbu)}]]

# Collect the rows and what already stands in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {y segments} $rows {
    if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} continue
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Free spans of a row, after its taps, blockages and earlier clusters
proc free_spans {y} {
  upvar #0 rows rows taken taken
  if {![dict exists $rows $y]} { return {} }
  set spans {}
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1
    set obstacles [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    set x $x0
    foreach obstacle $obstacles {
      lassign $obstacle o0 o1
      if {$o1 <= $x || $o0 >= $x1} continue
      if {$o0 > $x} { lappend spans [list $x $o0] }
      set x [expr {max($x, $o1)}]
    }
    if {$x < $x1} { lappend spans [list $x $x1] }
  }
  return $spans
}

# Overlap of two span lists
proc span_overlap {first second} {
  set spans {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} { lappend spans [list $x0 $x1] }
    }
  }
  return $spans
}

# Nearest place for a cluster's two rows to a target point, in database units
proc nearest_site {tx ty} {
  upvar #0 rows rows row_height row_height cluster_width cluster_width site_width site_width
  set best {}
  set best_cost inf
  foreach y [lsort -integer [dict keys $rows]] {
    set cy [expr {$y + $row_height}]
    if {abs($cy - $ty) >= $best_cost} continue
    set spans [span_overlap [free_spans $y] [free_spans [expr {$y + $row_height}]]]
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 - $x0 < $cluster_width} continue
      set origin [lindex [dict get $rows $y] 0 0]
      set x [expr {$tx - $cluster_width / 2}]
      set x [expr {min(max($x, $x0), $x1 - $cluster_width)}]
      set x [expr {$origin + int(ceil(($x - $origin) / double($site_width))) * $site_width}]
      if {$x + $cluster_width > $x1} { set x [expr {$x - $site_width}] }
      if {$x < $x0} continue
      set cost [expr {abs($x + $cluster_width / 2 - $tx) + abs($cy - $ty)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  return $best
}

# Registers, with their places and clocks
set registers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} continue
  set box [$inst getBBox]
  set clock ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} { set clock [[$iterm getNet] getName] }
  }
  lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
}
puts "spares: [llength $registers] registers"

# Create one cluster at a place, tied low, its gates dont_touch, its flop on the nearest root clock
set clusters {}
set spare_list [open $build/spares.txt w]
puts $spare_list "cluster region name master x_um y_um"
proc add_cluster {tx ty region} {
  upvar #0 block block clusters clusters taken taken cluster_rows cluster_rows row_height row_height \
    rows rows registers registers spare_list spare_list dbu dbu
  set site [nearest_site $tx $ty]
  if {$site eq ""} { error "spares: no free site for a cluster near [expr {$tx / $dbu}] [expr {$ty / $dbu}]" }
  lassign $site x0 y0
  set cluster [format c%03d [llength $clusters]]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
  set nearest ""
  set nearest_distance inf
  foreach register $registers {
    lassign $register name rx ry clock
    if {$clock ni {clk clk_ring}} continue
    set distance [expr {abs($rx - $tx) + abs($ry - $ty)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $clock
    }
  }
  foreach part {0 1} {
    set y [expr {$y0 + $part * $row_height}]
    set orient [lindex [dict get $rows $y] 0 2]
    set x $x0
    foreach {role master} [lindex $cluster_rows $part] {
      set inst [odb::dbInst_create $block $master spare_${cluster}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$mterm getName]
        if {$role eq "flop" && $pin eq "CLK"} {
          [$inst findITerm $pin] connect [$block findNet $nearest]
        } elseif {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm $pin] connect $tie_net
        } elseif {$role eq "tielo"} {
          [$inst findITerm $pin] connect $tie_net
        }
      }
      if {$role ne "flop"} { $inst setDoNotTouch 1 }
      puts $spare_list [format "%s %s %s %s %.3f %.3f" $cluster $region [$inst getName] [$master getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
      set x [expr {$x + [$master getWidth]}]
    }
  }
  $tie_net setDoNotTouch 1
  lappend clusters [list $cluster $region $x0 $y0]
  return $cluster
}

# Centre of a cluster
proc cluster_centre {cluster} {
  upvar #0 cluster_width cluster_width row_height row_height
  lassign $cluster name region x0 y0
  list [expr {$x0 + $cluster_width / 2}] [expr {$y0 + $row_height}]
}

# One cluster in each tile whose rows are free over enough of its area
set tile [expr {round($spare_tile * $dbu)}]
for {set ty [$core yMin]} {$ty < [$core yMax]} {incr ty $tile} {
  for {set tx [$core xMin]} {$tx < [$core xMax]} {incr tx $tile} {
    set free 0.0
    dict for {y segments} $rows {
      if {$y < $ty || $y + $row_height > $ty + $tile} continue
      foreach span [free_spans $y] {
        lassign $span x0 x1
        set x0 [expr {max($x0, $tx)}]
        set x1 [expr {min($x1, $tx + $tile)}]
        if {$x1 > $x0} { set free [expr {$free + double($x1 - $x0) * $row_height}] }
      }
    }
    if {$free < $spare_tile_free * $tile * $tile} continue
    add_cluster [expr {$tx + $tile / 2}] [expr {$ty + $tile / 2}] tile
  }
}
puts "spares: [llength $clusters] clusters in tiles of $spare_tile um"

# Split a list of registers into groups by halving the longer side
proc split_registers {members count} {
  if {$count <= 1 || [llength $members] < 2} { return [list $members] }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $members]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  concat [split_registers [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_registers [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Denser clusters over the scheduler, the pick, the formatter and the ring node
foreach {region prefix} $spare_dense_modules {
  set members [lsearch -all -inline -glob -index 0 $registers ${prefix}*]
  set count [expr {int(ceil([llength $members] / double($spare_dense_registers)))}]
  set added 0
  foreach group [split_registers $members $count] {
    set cx [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group]}]
    add_cluster $cx $cy $region
    incr added
  }
  puts "spares: $added clusters over [llength $members] registers of $region"
}

# Add clusters at the farthest register until every register is within reach
set reach [expr {round($spare_reach * $dbu)}]
set distances [lrepeat [llength $registers] inf]
set measured 0
set added 0
while 1 {
  foreach cluster [lrange $clusters $measured end] {
    lassign [cluster_centre $cluster] cx cy
    set index 0
    foreach register $registers {
      set distance [expr {abs([lindex $register 1] - $cx) + abs([lindex $register 2] - $cy)}]
      if {$distance < [lindex $distances $index]} { lset distances $index $distance }
      incr index
    }
  }
  set measured [llength $clusters]
  set worst [tcl::mathfunc::max {*}$distances]
  if {$worst <= $reach} break
  set far [lindex $registers [lsearch -exact $distances $worst]]
  add_cluster [lindex $far 1] [lindex $far 2] channel
  incr added
}
close $spare_list
puts [format "spares: %d clusters added for reach, %d clusters, farthest register %.1f um" $added \
  [llength $clusters] [expr {$worst / double($dbu)}]]
