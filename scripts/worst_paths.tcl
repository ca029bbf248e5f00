# Worst crossing paths of the sign-off run

# Take the mode, corner, libraries and the sign-off run's folder from the environment
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set libs $::env(PATHS_LIBS)
set run $::env(PATHS_RUN)
set report $::env(PATHS_REPORT)
set spef $run/parasitics/$corner.spef
set sdc $run/timing/$mode/$corner/effective.sdc

# Fail on a missing input, so that an empty report can't pass
foreach file [list $spef $sdc $::env(PATHS_ODB)] {
  if {![file exists $file]} {
    error "worst paths: no $file"
  }
}

# Read the routed block with the run's parasitics and its constraints as it timed them
foreach lib $libs { read_liberty $lib }
read_db $::env(PATHS_ODB)
read_spef $spef
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
read_sdc $sdc

# Write the worst path of each crossing, which the sign-off report lists only among its five worst
# max-delay paths
sta::redirect_file_begin $report
puts "Worst crossing paths, mode $mode, corner $corner, from the parasitics and constraints of the sign-off run"
foreach {from to} {clk clk_ring clk_ring clk} {
  puts "\n== worst path of the crossing from $from to $to"
  report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] -format full -digits 4
}
sta::redirect_file_end

# Fail when a section has no path
set text [read [set handle [open $report]]]
close $handle
set sections [lrange [split [string map [list "\n== " \x01] $text] \x01] 1 end]
if {[llength $sections] == 0} {
  error "worst paths: no section in $report"
}
foreach section $sections {
  set paths [regexp -all {slack \((MET|VIOLATED)\)} $section]
  puts "worst paths: $mode $corner: [lindex [split $section \n] 0]: $paths paths"
  if {$paths == 0} {
    error "worst paths: no path under '[lindex [split $section \n] 0]' in $report"
  }
}
