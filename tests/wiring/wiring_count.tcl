# The wiring count with listed stub joints, on the spare-cell base's routed database and on broken copies of its
# inputs: every case must come out as stated, or the script stops with an error.

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_db $build/6_final.odb
set block [ord::get_db_block]
set work $::env(WIRING_TEST_DIR)
file mkdir $work
set failures 0
proc expect {what ok} {
  upvar #0 failures failures
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} { incr failures }
}

# The base as built: every fault lies at a listed joint
set ::wiring_joints [list $build/spare_stubs.txt]
set whole [check_routed_wiring]
expect "base: 0 faults away from the stubs (got $whole)" [expr {$whole == 0}]

# A list without one output stub: that stub's open ends count
set stream [open $build/spare_stubs.txt]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set index [lsearch -regexp $lines {_y\t[0-9]+\t[0-9]+\t[0-9]+$}]
set short $work/short_stubs.txt
set stream [open $short w]
puts $stream [join [lreplace $lines $index $index] \n]
close $stream
set ::wiring_joints [list $short]
set count [check_routed_wiring]
expect "list without [lindex [split [lindex $lines $index] \t] 2]: its open ends count (got $count)" [expr {$count >= 1}]

# A list without the net column stops the count
set broken $work/no_net_column.txt
set stream [open $broken w]
puts $stream [join [list "instance\tpin\tx\ty\tfar" "a\tb\t1\t2\t3"] \n]
close $stream
set ::wiring_joints [list $broken]
expect "list without a net column stops the count" [catch { check_routed_wiring }]

# A dangling M2 piece on a signal net away from every stub counts
set ::wiring_joints [list $build/spare_stubs.txt]
set net ""
foreach candidate [$block getNets] {
  if {![string match spare_* [$candidate getName]] && ![$candidate isSpecial] && [$candidate getWire] ne "NULL"} {
    set net $candidate
    break
  }
}
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
$shapes begin [$net getWire]
while {[$shapes next $shape]} {
  if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} break
}
set m2 [[ord::get_db_tech] findLayer M2]
set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
set x [$shape xMax]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $m2 ROUTED
$encoder addPoint [expr {$x - 9}] $y
$encoder addPoint [expr {$x + 200}] $y
$encoder end
set count [check_routed_wiring]
expect "dangling M2 on [$net getName]: counted (got $count)" [expr {$count >= 1}]

if {$failures} { error "wiring count: $failures cases failed" }
puts "wiring count: all cases as stated"
