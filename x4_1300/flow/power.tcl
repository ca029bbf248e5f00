# Power grid of the speed grade

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Add straps of {width spacing pitch offset} to a grid
proc add_straps {grid layer straps} {
  lassign $straps width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Standard-cell grid, with the block's supply pins on M9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7
add_straps core M8 $mesh_m8
add_straps core M9 $mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen would, to meet the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Add straps half a pitch from the core grid's over the given spans of the core, given in um from the die's edge
proc add_dense_straps {layer straps spans axis} {
  lassign $straps width spacing pitch offset
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core_start [expr {($axis eq "x" ? [$core xMin] : [$core yMin]) / double($dbu)}]
  foreach span $spans {
    lassign $span from to
    set first [expr {int(ceil(($from - $core_start - $offset - $pitch / 2.0) / $pitch))}]
    set last [expr {int(floor(($to - $core_start - $offset - $pitch / 2.0) / $pitch))}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset [expr {$offset + $pitch / 2.0 + $first * $pitch}] -number_of_straps [expr {$last - $first + 1}]
  }
}

# Double the M5 straps over the scheduler's and the formatter's columns and the M6 straps over the north rows, where
# their SRAMs and the logic beside them draw the block's worst drop, beyond the last row of bumps
add_dense_straps M5 $strap_m5 $dense_m5_spans x
add_dense_straps M6 $strap_m6 $dense_m6_spans y

# Drop M5 straps onto the M4 supply pins of the SRAMs and the sensor
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macro_masters} { lappend macro_masters $master }
}
define_pdn_grid -name macros -macro -cells $macro_masters -halo {0.54 0.54 0.54 0.54}
add_straps macros M5 $macro_strap_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
