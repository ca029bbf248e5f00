# Clock insertion and skew check

source flow/settings.tcl
set stage $::env(CLOCK_CHECK_STAGE)
set corner $::env(CLOCK_CHECK_CORNER)
set libs $::env(CLOCK_CHECK_LIBS)
set spef ""
if {[info exists ::env(CLOCK_CHECK_SPEF)]} {
  set spef $::env(CLOCK_CHECK_SPEF)
}

# Stop before loading when an input is missing
if {[llength $libs] == 0} {
  error "clock report: no Liberty files for corner $corner"
}
foreach file [concat $build/$stage.odb $libs $spef] {
  if {![file readable $file]} {
    error "clock report: can't read $file"
  }
}

# Load this corner alone, so that no other corner's cell data enters its latencies
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
define_scene func_$corner -mode func -liberty $libs
define_scene shift_$corner -mode shift -liberty $libs
set_mode func
source flow/wire_rc.tcl

# Read, estimate or extract the wires
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {[string match 4_* $stage]} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set parasitics "extracted by the router"
}
puts "clock report: $stage.odb at corner $corner, parasitics $parasitics"

source scripts/clock_report.tcl
