# Macro placement helpers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Snap to 0.432 um across (sites and M5 tracks) and 2.16 um up (rows and M4 tracks), so that SRAM pins sit on track
proc snap {value step {round floor}} {
  set slack [expr {$round eq "ceil" ? -1e-6 : 1e-6}]
  expr {[tcl::mathfunc::$round [expr {$value / $step + $slack}]] * $step}
}

# Find macros whose instance path matches a pattern, keyed by the captured indices
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set path [string map {\\ {}} [$inst getName]]
    set match [regexp -inline "^${pattern}\$" $path]
    if {[llength $match]} {
      dict set found [lrange $match 1 end] $inst
    }
  }
  if {![dict size $found]} {
    error "no macro matches $pattern"
  }
  return $found
}

# Give a macro's width and height in um
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Place one macro; R0 puts the pins on the west edge, MY on the east edge
proc put_macro {inst x y orientation {round floor}} {
  set x [snap $x 0.432 $round]
  set y [snap $y 2.16]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "  %-48s %8.3f %8.3f %s" [string map {\\ {}} [$inst getName]] $x $y $orientation]
  return [list $x $y]
}
