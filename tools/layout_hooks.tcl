# Layout tool additions

# Bound the skew that the tree builder may spend on data paths
proc clock_tree_limits {max_skew} {
  list -max_skew $max_skew
}

# Keep a net on the given routing layers
proc keep_net_on_layers {net layers} {
  set_net_routing -layers $layers $net
}

# Repair setup, hold and limits on extracted wires, rerouting each round
proc repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -repair_args -skip_pin_swap
}

# Count opens, dead ends and loops in the wiring. A level may list joints in ::wiring_joints, files with the columns
# net, x, y and far (database units): a VIA12 at x y with an M2 stub to far, drawn by the level's own scripts. Dead
# ends and overlaps of a listed net on M1 or M2 inside its stub come from those stubs by design (an open stub end, the
# router's wire laid over a stub); they are counted apart and printed, and every other fault is returned.
proc check_routed_wiring {} {
  if {![info exists ::wiring_joints] || ![llength $::wiring_joints]} { return [check_wiring] }
  set boxes [dict create]
  set listed 0
  foreach path $::wiring_joints {
    set stream [open $path]
    set columns {}
    while {[gets $stream line] >= 0} {
      if {[string match #* $line] || [string trim $line] eq ""} continue
      set fields [split $line \t]
      if {$columns eq ""} { set columns $fields; continue }
      foreach column {net x y far} {
        set index [lsearch -exact $columns $column]
        if {$index < 0} { error "wiring: $path has no column $column" }
        set $column [lindex $fields $index]
      }
      dict lappend boxes $net [list [expr {min($x - 14, $far - 9)}] [expr {$y - 9}] [expr {max($x + 14, $far + 9)}] [expr {$y + 9}]]
      incr listed
    }
    close $stream
    if {$columns eq ""} { error "wiring: $path holds no joints" }
  }
  set total [tee -quiet -variable listing {check_wiring -verbose}]
  set dbu [[ord::get_db_block] getDefUnits]
  set parsed 0
  set joints 0
  foreach line [split $listing \n] {
    if {[string trim $line] eq "" || [string match {\[INFO*} $line]} continue
    if {![regexp {^(\S+) (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $line -> kind net layer x y]} {
      error "wiring: unparsed line of the listing: $line"
    }
    incr parsed
    set net [string map {\\ {}} $net]
    if {$kind ni {DeadEnd Overlap} || $layer ni {M1 M2} || ![dict exists $boxes $net]} continue
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach box [dict get $boxes $net] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { incr joints; break }
    }
  }
  if {$parsed != $total} { error "wiring: $total faults counted, $parsed listed" }
  puts "wiring: $total faults, $joints of them at $listed listed stub joints, [expr {$total - $joints}] elsewhere"
  return [expr {$total - $joints}]
}
