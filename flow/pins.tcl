# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set middle [expr {$width / 2}]

# Port names matching a pattern, buses in bit order
proc port_names {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
  }}} $names
}

# Keep each interface together, in bit order, inside a span of one edge
proc pin_span {edge from to patterns} {
  set names [concat {*}[lmap pattern $patterns { port_names $pattern }]]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
  set_io_pin_constraint -pin_names $names -group -order
}

# Core clock at the centre of the north edge, reset beside it
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle $height] -force_to_die_boundary
pin_span top [expr {$middle - 6}] [expr {$middle - 1}] rst_n

# Descriptors and the slot timer, north-west of the clock
pin_span top [expr {$middle - 60}] [expr {$middle - 30}] {desc_valid desc_data[*] desc_ready}
pin_span top [expr {$middle - 26}] [expr {$middle - 8}] {slot_strobe slot_symbol[*]}

# Report stream, north-east of the clock
pin_span top [expr {$middle + 8}] [expr {$middle + 40}] {rpt_valid rpt_data[*] rpt_ready}

# Channel estimator, west at mid-height, over the west bank columns on M6
pin_span left [expr {$height / 2 - 30}] [expr {$height / 2 + 30}] {ce_valid ce_tag[*] ce_data[*] ce_ready}

# Configuration ring, south under the ring node
pin_span bottom [expr {$middle - 20}] [expr {$middle + 20}] {clk_ring rst_ring_n ring_in_valid ring_in[*] ring_out_valid ring_out[*]}

# Scan, east
pin_span right [expr {$height / 2 - 20}] [expr {$height / 2 + 20}] {scan_mode scan_en scan_in[*] scan_out[*]}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Write the pin order for integration, edge by edge and counterclockwise from the south-west corner
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {$y < 1.0} {
      lappend pins [list 0 $x south [$term getName] $x $y [$layer getName]]
    } elseif {$x > $width - 1.0} {
      lappend pins [list 1 $y east [$term getName] $x $y [$layer getName]]
    } elseif {$y > $height - 1.0} {
      lappend pins [list 2 [expr {-$x}] north [$term getName] $x $y [$layer getName]]
    } else {
      lappend pins [list 3 [expr {-$y}] west [$term getName] $x $y [$layer getName]]
    }
  }
}
file mkdir $build
set order [open $build/pin_order.txt w]
puts $order [format "%-6s %-20s %10s %10s %s" edge pin x_um y_um layer]
foreach pin [lsort -index 0 -integer [lsort -index 1 -real $pins]] {
  lassign $pin side key edge name x y layer
  puts $order [format "%-6s %-20s %10.3f %10.3f %s" $edge $name $x $y $layer]
}
close $order
