# ECO 2 picture: the rerouted nets and the used spares over the base

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $build/6_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Show the cells and macros without the other wiring, so that the rerouted nets stand out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Mark the rerouted nets and the used spares, and find the box around them
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
set stream [open $build/eco/changed_nets.txt]
set nets [lsearch -all -inline -not -exact [split [string trim [read $stream]] \n] {}]
close $stream
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "eco picture: net $name is not routed" }
  select -type Net -name $name -highlight 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set stream [open $build/eco/used_spares.txt]
foreach name [lsearch -all -inline -not -exact [split [string trim [read $stream]] \n] {}] {
  select -type Inst -name $name -highlight 1
}
close $stream
puts "eco picture: [llength $nets] nets marked"

# Draw the whole die, then the nets' area with a margin
set die [$block getDieArea]
save_image -width 1600 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(PICTURE_FILE)
set margin 5.0
save_image -width 1600 -area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
  [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]] $::env(PICTURE_ZOOM_FILE)
exit
