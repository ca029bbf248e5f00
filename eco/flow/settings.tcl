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

# Placement of the new cells near their pins
set eco_place_rounds 20

# New sinks that one leaf of the clock or scan enable tree may take, a third of the tree's cluster size, and new flops that
# one scan chain may take, which keeps the 16 chains within 2% of each other
set eco_leaf_new_sinks 8
set eco_chain_new_flops 20

# Routing and repair, as at release
set eco_route_iterations $route_iterations
