# Macro placement

source flow/macro_common.tcl

# Snapshot banks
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
dict for {bank inst} $banks {
  lassign [lindex $columns [expr {$bank / 4}]] x orientation round
  set row [expr {3 - $bank % 4}]
  put_macro $inst $x [expr {$core_y0 + $row * ($bank_height + $bank_gap)}] $orientation $round
}

# Central region
set centre_x0 [expr {$core_x0 + 2 * $bank_width + $bank_channel + $macro_clearance}]
set centre_x1 [expr {$core_x1 - 2 * $bank_width - $bank_channel - $macro_clearance}]

# Codebook pairs, at the outer corner of each engine
set codebooks [find_macros {g_engine\[(\d+)\]\.u_mx_engine\.u_codebook_(\w+)\.u_macro}]
lassign [macro_size [lindex [dict values $codebooks] 0]] codebook_width codebook_height
set stack_height [expr {2 * $codebook_height + $codebook_gap}]
set corners [list \
  [list $centre_x0 [expr {$core_y1 - $stack_height}] MY] \
  [list [expr {$centre_x1 - $codebook_width}] [expr {$core_y1 - $stack_height}] R0] \
  [list $centre_x0 $core_y0 MY] \
  [list [expr {$centre_x1 - $codebook_width}] $core_y0 R0]]
puts "Codebooks"
dict for {key inst} $codebooks {
  lassign $key engine half
  if {$engine >= [llength $corners]} {
    error "no corner left for the codebooks of engine $engine"
  }
  lassign [lindex $corners $engine] x y orientation
  if {$half eq "pong"} {
    set y [expr {$y + $codebook_height + $codebook_gap}]
  }
  put_macro $inst $x $y $orientation
}

# Job and state SRAMs
set scheduler [find_macros {u_csi_sched\.u_(\w+)_ram\.u_macro}]
lassign [macro_size [dict get $scheduler job]] job_width job_height
set x [expr {$centre_x0 + $codebook_width + $codebook_channel}]
puts "Scheduler SRAMs"
lassign [put_macro [dict get $scheduler job] $x [expr {$core_y1 - $job_height}] MY] x y
put_macro [dict get $scheduler state] $x [expr {$y - $job_height - $codebook_gap}] MY

# Report buffers
set buffers [find_macros {u_rpt_format\.u_buffer_(\w+)\.u_macro}]
lassign [macro_size [dict get $buffers ping]] buffer_width buffer_height
set x [expr {$centre_x1 - $codebook_width - $codebook_channel - $buffer_width}]
puts "Report buffers"
lassign [put_macro [dict get $buffers ping] $x [expr {$core_y1 - $buffer_height}] R0] x y
put_macro [dict get $buffers pong] $x [expr {$y - $buffer_height - $codebook_gap}] R0

# Sum SRAMs, in two facing pairs
set sums [find_macros {u_csi_reduce\.g_rank\[(\d+)\]\.u_sum\.u_macro}]
lassign [macro_size [dict get $sums 0]] sum_width sum_height
set sum_step [snap $sum_width 0.432 ceil]
set channel_step [snap $sum_channel 0.432 ceil]
set row_width [expr {4 * $sum_step + 2 * $channel_step}]
set x [snap [expr {($core_x0 + $core_x1 - $row_width) / 2}] 0.432]

# Lift the row to leave a strip along the south edge for the ring node
set y [expr {$core_y0 + $ring_strip}]
puts "Sum SRAMs"
foreach rank {0 1 2 3} orientation {MY R0 MY R0} step [list [expr {$sum_step + $channel_step}] $sum_step [expr {$sum_step + $channel_step}] 0] {
  put_macro [dict get $sums $rank] $x $y $orientation
  set x [expr {$x + $step}]
}

source flow/macro_sensor.tcl
