# Timing views of one corner

source flow/settings.tcl

set corner $::env(VIEWS_CORNER)
set views $build/views
file mkdir $views

# Load one corner alone, because with several loaded the fast model takes the slow clock-to-output
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $build/6_final.odb

# Extract the routed wires and time with exactly what is handed off
set rules $platform/rcx_patterns.rules
set spef $views/${top}_$corner.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef

# Copy an SDC, and the project SDCs that it sources, without set_driving_cell
proc copy_without_drivers {sdc folder} {
  set copy $folder/[file tail $sdc]
  set input [open $sdc]
  set lines {}
  set skipping 0
  while {[gets $input line] >= 0} {
    if {$skipping || [regexp {^\s*set_driving_cell\M} $line]} {
      set skipping [string match {*\\} $line]
      continue
    }
    if {[regexp {^(\s*source\s+)(\S+)(.*)$} $line -> head path tail] && [file pathtype $path] eq "relative"} {
      set line "$head[copy_without_drivers $path $folder]$tail"
    }
    lappend lines $line
  }
  close $input
  set output [open $copy w]
  puts $output [join $lines \n]
  close $output
  return $copy
}

# Time the functional mode without port drivers, which a timing model can count into every arc
set sdc_folder $build/views_sdc/$corner
file mkdir $sdc_folder
set ::clock_tree_built 1
read_sdc [copy_without_drivers $sdc_func $sdc_folder]

# Write the block's timing model
set lib $views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner $lib

# Mark the model an estimate where its reader sees it, in the library's comment and in a header before it
set estimate "Estimate: SRAM arcs from typical-corner models at every corner"
set input [open $lib]
set text [read $input]
close $input
if {![regsub {\n(\s*)comment : "[^"]*";} $text "\n\\1comment : \"$estimate\";" text]} {
  regsub {(\nlibrary \([^)]*\) \{\n)} $text "\\1  comment : \"$estimate\";\n" text
}
set header [join [list \
  "/* Estimate. The kit characterises its SRAM models at the typical corner only, so this $corner view" \
  "   times the SRAMs with their typical arcs, which the block's SDC derates by 10%. Every port" \
  "   arc through an SRAM is therefore an estimate. */"] \n]
set at [string first "library (" $text]
set output [open $lib w]
puts -nonewline $output "[string range $text 0 $at-1]$header\n[string range $text $at end]"
close $output

# Report what was written
foreach file [list $spef $lib] {
  puts [format "views: wrote %-40s %10d bytes" $file [file size $file]]
}
