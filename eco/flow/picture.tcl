# ECO layout picture, with the ECO's cells marked

source eco/flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $build/6_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Show cells, macros and signal wires, not the grid above them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Mark the added cells, and find the box around most of them
set xs {}
set ys {}
set marked 0
foreach name [eco_read_list $build/eco/added.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco picture: $name is missing"
  }
  select -type Inst -name [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name] -highlight 0
  incr marked
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
gui::clear_selections
puts "eco picture: $marked cells marked"

# Draw the whole die, then the ECO's area with a margin
set die [$block getDieArea]
save_image -width 1600 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(PICTURE_FILE)
# Draw the area of the central nine tenths of the added cells without the signal wires, so the marks show
proc share {values fraction} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
set margin 5.0
save_image -width 1600 -area [list [expr {[share $xs 0.05] / double($dbu) - $margin}] [expr {[share $ys 0.05] / double($dbu) - $margin}] \
  [expr {[share $xs 0.95] / double($dbu) + $margin}] [expr {[share $ys 0.95] / double($dbu) + $margin}]] $::env(PICTURE_ZOOM_FILE)
exit
