# Macro placement of the four-engine derivative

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

# Snapshot banks, in four columns of four as in the block. The channel-estimator pins are on the west edge, and every
# engine reads every bank in turn, so the banks stand on both sides of the engines.
set banks [find_macros {u_snap_store\.g_bank\[(\d+)\]\.u_bank\.u_macro}]
lassign [macro_size [dict get $banks 0]] bank_width bank_height
set core_height [expr {$core_y1 - $core_y0}]
set bank_gap [expr {($core_height - 4 * $bank_height) / 3}]
if {$bank_gap < 0} {
  error "core height $core_height um can't hold four banks"
}
set columns [list \
  [list $core_x0 MY floor] \
  [list [expr {$core_x0 + $bank_width + $bank_channel}] R0 ceil] \
  [list [expr {$core_x1 - 2 * $bank_width - $bank_channel}] MY floor] \
  [list [expr {$core_x1 - $bank_width}] R0 floor]]
puts "Snapshot banks"
set column_x {}
dict for {bank inst} $banks {
  lassign [lindex $columns [expr {$bank / 4}]] x orientation round
  set row [expr {3 - $bank % 4}]
  lassign [put_macro $inst $x [expr {$core_y0 + $row * ($bank_height + $bank_gap)}] $orientation $round] x
  dict set column_x [expr {$bank / 4}] $x
}

# Central region, measured from the snapped inner columns
set centre_x0 [expr {[dict get $column_x 1] + $bank_width + $macro_clearance}]
set centre_x1 [expr {[dict get $column_x 2] - $macro_clearance}]

# Codebook pairs against the inner bank columns, at the heights in the engine rows. Engines 0 and 2 take the west
# side and engines 1 and 3 the east side, each pair with its pins facing the die centre, so the four engines stand
# around the sensor and each one lies beside the middle of a bank channel.
set codebooks [find_macros {g_engine\[(\d+)\]\.u_mx_engine\.u_codebook_(\w+)\.u_macro}]
lassign [macro_size [lindex [dict values $codebooks] 0]] codebook_width codebook_height
set stack_height [expr {2 * $codebook_height + $codebook_gap}]
set engine_rows [list [expr {$core_y0 + $engine_row_north * $core_height}] [expr {$core_y0 + $engine_row_south * $core_height}]]
puts "Codebooks"
dict for {key inst} $codebooks {
  lassign $key engine half
  if {$engine > 3} {
    error "no place for the codebooks of engine $engine"
  }
  set y [expr {[lindex $engine_rows [expr {$engine / 2}]] - $stack_height / 2}]
  if {$engine % 2 == 0} {
    set x $centre_x0
    set orientation MY
    set round ceil
  } else {
    set x [expr {$centre_x1 - $codebook_width}]
    set orientation R0
    set round floor
  }
  if {$half eq "pong"} {
    set y [expr {$y + $codebook_height + $codebook_gap}]
  }
  put_macro $inst $x $y $orientation $round
}

# Job and state SRAMs west of the centre, near the descriptor pins. They draw the most current for their size, so
# the pair is centred on the last bump row where a VSS bump meets a VDD bump, rather than at the north edge.
set scheduler [find_macros {u_csi_sched\.u_(\w+)_ram\.u_macro}]
lassign [macro_size [dict get $scheduler job]] job_width job_height
lassign $scheduler_sram_centre centre_x centre_y
set x [expr {$centre_x - $job_width / 2}]
puts "Scheduler SRAMs"
lassign [put_macro [dict get $scheduler job] $x [expr {$centre_y + $codebook_gap / 2}] MY] x y
put_macro [dict get $scheduler state] $x [expr {$y - $job_height - $codebook_gap}] MY

# Report buffers at the north edge, east of the centre, near the report pins
set buffers [find_macros {u_rpt_format\.u_buffer_(\w+)\.u_macro}]
lassign [macro_size [dict get $buffers ping]] buffer_width buffer_height
set x [expr {$centre_x1 - $north_sram_offset - $buffer_width}]
puts "Report buffers"
lassign [put_macro [dict get $buffers ping] $x [expr {$core_y1 - $buffer_height}] R0] x y
put_macro [dict get $buffers pong] $x [expr {$y - $buffer_height - $codebook_gap}] R0

# Sum SRAMs, in two facing pairs at the middle of the south side, lifted to leave a strip for the ring node
set sums [find_macros {u_csi_reduce\.g_rank\[(\d+)\]\.u_sum\.u_macro}]
lassign [macro_size [dict get $sums 0]] sum_width sum_height
set sum_step [snap $sum_width 0.432 ceil]
set channel_step [snap $sum_channel 0.432 ceil]
set row_width [expr {4 * $sum_step + 2 * $channel_step}]
set x [snap [expr {($core_x0 + $core_x1 - $row_width) / 2}] 0.432]
set y [expr {$core_y0 + $ring_strip}]
puts "Sum SRAMs"
foreach rank {0 1 2 3} orientation {MY R0 MY R0} step [list [expr {$sum_step + $channel_step}] $sum_step [expr {$sum_step + $channel_step}] 0] {
  put_macro [dict get $sums $rank] $x $y $orientation
  set x [expr {$x + $step}]
}

# Droop sensor
set sensor [lindex [dict values [find_macros {u_droop_if\.u_sensor}]] 0]
lassign [macro_size $sensor] sensor_width sensor_height
set die [$block getDieArea]
set sensor_x [snap [expr {[lindex $sensor_centre 0] * [$die dx] / double($dbu) - $sensor_width / 2}] 0.036 round]
set sensor_y [snap [expr {[lindex $sensor_centre 1] * [$die dy] / double($dbu) - $sensor_height / 2}] 0.048 round]
puts "Droop sensor"
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0 -exact

# Make the keep-out both a hard blockage and a halo, so that row cutting leaves no tap inside it either
set box [$sensor getBBox]
set keepout [expr {round($sensor_keepout * $dbu)}]
odb::dbBlockage_create $block \
  [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
  [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
odb::dbBox_create $sensor $keepout $keepout $keepout $keepout
puts [format "  %-48s %8.3f %8.3f R0, keep-out %.1f um" u_droop_if.u_sensor \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $sensor_keepout]

# Check the room on each pin side for hold buffers, about five an input pin
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu) / $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
puts "Hold-buffer room on the pin side"
foreach inst $macros {
  set master [$inst getMaster]
  if {[$master getName] eq [[$sensor getMaster] getName]} continue
  set inputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} { incr inputs }
  }
  set box [$inst getBBox]
  set height [expr {[$box dy] / double($dbu)}]
  set need [expr {$hold_buffers_per_pin * $inputs * $buffer_area / $height / $place_density + $row_halo}]
  set west [expr {[$inst getOrient] eq "R0"}]
  set room [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other eq $inst || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
    if {$west && [$obox xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$obox xMax])}]
    } elseif {!$west && [$obox xMin] >= [$box xMax]} {
      set room [expr {min($room, [$obox xMin] - [$box xMax])}]
    }
  }
  set room [expr {$room / double($dbu)}]
  if {$room < $need} {
    error [format "%s has %.2f um beside its pins and needs %.2f" [$inst getName] $room $need]
  }
}
puts "  every SRAM has room for $hold_buffers_per_pin buffers an input pin"
