# Shift-mode timing view of one corner

source flow/settings.tcl

set corner $::env(VIEWS_CORNER)
set views $build/views
set spef $views/${top}_$corner.spef
set library ${top}_shift_$corner
set lib $views/$library.lib

# Stop before loading when the corner's parasitics have not been written
if {![file readable $spef]} {
  error "views: can't read $spef"
}

# Load this corner alone, with the parasitics handed off for it
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach file $::env(VIEWS_LIBS) { read_liberty $file }
read_db $build/6_final.odb
read_spef $spef

# Copy an SDC without its set_driving_cell commands, together with the project SDCs it sources
proc copy_without_drivers {sdc folder} {
  set input [open $sdc]
  set text [read $input]
  close $input
  set kept {}
  set continued 0
  foreach line [split $text \n] {
    set dropped [expr {$continued || [regexp {^\s*set_driving_cell\M} $line]}]
    set continued [expr {$dropped && [string match {*\\} $line]}]
    if {$dropped} continue
    if {[regexp {^(\s*source\s+)(\S+)(.*)$} $line -> head path tail] && [file pathtype $path] eq "relative"} {
      set line $head[copy_without_drivers $path $folder]$tail
    }
    lappend kept $line
  }
  set copy $folder/[file tail $sdc]
  set output [open $copy w]
  puts $output [join $kept \n]
  close $output
  return $copy
}

# Time shift mode without port drivers, which the model would otherwise count into its arcs
set sdc_folder $build/views_sdc/shift_$corner
file mkdir $sdc_folder
set ::clock_tree_built 1
read_sdc [copy_without_drivers $sdc_shift $sdc_folder]

# Write the block's shift model
write_timing_model -library_name $library $lib

# Mark the model an estimate like the func model, in its comment and in a header
set estimate "Estimate: SRAM arcs from typical-corner models at every corner"
set input [open $lib]
set text [read $input]
close $input
if {![regsub {\n(\s*)comment : "[^"]*";} $text "\n\\1comment : \"$estimate\";" text]} {
  regsub {(\nlibrary \([^)]*\) \{\n)} $text "\\1  comment : \"$estimate\";\n" text
}
set header [join [list \
  "/* Estimate. Shift mode, from constraints/shift.sdc. The kit characterises its SRAM models at the" \
  "   typical corner only, so this $corner view times the SRAMs with their typical arcs, which the" \
  "   block's SDC derates by 10%. Every port arc through an SRAM is therefore an estimate. */"] \n]
set at [string first "library (" $text]
if {$at < 0} {
  error "views: no library group in $lib"
}
set output [open $lib w]
puts -nonewline $output "[string range $text 0 $at-1]$header\n[string range $text $at end]"
close $output

# Report what was written
puts [format "views: wrote %-40s %10d bytes" $lib [file size $lib]]
