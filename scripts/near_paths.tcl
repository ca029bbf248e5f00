# Bounded and scan-port paths near failing in a sign-off run

# Take the mode, corner, libraries, margin and the sign-off run's folder from the environment
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set run $::env(PATHS_RUN)
set margin $::env(PATHS_MARGIN_NS)
set report $::env(PATHS_REPORT)
set spef $run/parasitics/$corner.spef
set sdc $run/timing/$mode/$corner/effective.sdc

# Fail on a missing input, so that an empty report can't pass
foreach file [list $spef $sdc $::env(PATHS_ODB)] {
  if {![file exists $file]} {
    error "near paths: no $file"
  }
}

# Read the routed block with the run's parasitics and its constraints as it timed them
foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
read_db $::env(PATHS_ODB)
read_spef $spef
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
read_sdc $sdc

# List every endpoint under the margin, one line each, for the crossings, the reset pins and the scan ports
set sections [list \
  "crossing from clk to clk_ring" [list -from [get_clocks clk] -to [get_clocks clk_ring]] \
  "crossing from clk_ring to clk" [list -from [get_clocks clk_ring] -to [get_clocks clk]] \
  "reset pins" [list -from [get_ports {rst_n rst_ring_n}]] \
  "scan inputs" [list -from [get_ports {scan_in[*]}]] \
  "scan outputs" [list -to [get_ports {scan_out[*]}]]]
sta::redirect_file_begin $report
puts "Paths under [expr {$margin * 1000}] ps of slack, mode $mode, corner $corner, on the parasitics and constraints of the sign-off run"
foreach {title selection} $sections {
  puts "\n== $title"
  report_checks -path_delay max {*}$selection -slack_max $margin -group_path_count 10000 -endpoint_path_count 1 \
    -format summary -digits 4
}
sta::redirect_file_end
puts [read [set handle [open $report]]]
close $handle
