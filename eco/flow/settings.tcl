# ECO settings

source flow/settings.tcl

# The released database, and this ECO's folder
set released $build
set build $::env(ECO_BUILD)
set eco_prefix eco1_

# Layout tool session with both corners
proc eco_open {stage} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
  foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
  read_db $stage
}

# Write a stage's database, DEF and netlist
proc eco_save {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

# Read and write the ECO's list of touched nets
proc eco_read_list {path} {
  set stream [open $path]
  set items [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $items {}]
}

proc eco_write_list {path items} {
  set stream [open $path w]
  puts $stream [join $items \n]
  close $stream
}

# Released hold buffers to take off. The idle scan input into the ring node's scan flop is the block's worst setup
# path, behind three hold buffers of shift-mode repair, and the ECO moved the core clock's mean arrival that its
# budget counts from, which cost it 0.27 ps. The last buffer gives 60 ps back at SS and leaves 25 ps of hold at FF.
set eco_hold_buffers_removed {hold10855}

# Keep repair off the nets from a port to the first flop. Hold repair times core-to-ring paths of shift with the
# wider ring hold uncertainty, and would put buffers back on the path whose hold buffer was taken off, though
# sign-off leaves it 25 ps of hold.
set eco_repair_kept_ports {scan_in[9]}

proc eco_port_path_nets {block port} {
  set nets {}
  set net [[$block findBTerm $port] getNet]
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    lappend nets $net
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $nets
}

proc eco_keep_port_paths {block kept} {
  global eco_repair_kept_ports
  foreach port $eco_repair_kept_ports {
    foreach net [eco_port_path_nets $block $port] {
      $net setDoNotTouch $kept
    }
  }
}

# Placement of the new cells near their pins
set eco_place_rounds 20

# New sinks that one leaf of the clock or scan enable tree may take, a third of the tree's cluster size, and new flops that
# one scan chain may take, which keeps the 16 chains within 2% of each other
set eco_leaf_new_sinks 8
set eco_chain_new_flops 20

# Routing and repair, as at release
set eco_route_iterations $route_iterations
