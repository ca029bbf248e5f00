# Workspace check

source flow/settings.tcl

# Stop unless the released settings lead to the block's own folder. Tcl resolves every link of a path but the
# last, so the folder is taken from a file inside it.
set folder [file dirname [file normalize $build/6_final.odb]]
set expected [file normalize $::env(WORKSPACE_BLOCK)]
puts "workspace: $build is $folder"
if {$folder ne $expected} {
  error "workspace: $build leads to $folder, not to $expected"
}

# Check that every linked folder of the repository is there
foreach link {flow constraints tools views scripts} {
  if {![file isdirectory $link]} {
    error "workspace: no folder $link"
  }
}
foreach file [concat $macro_lefs $slow_libs $fast_libs $sdc_func $sdc_shift] {
  if {![file readable $file]} {
    error "workspace: can't read $file"
  }
}

# Report the block's files that the layout scripts read here
foreach name {6_final.odb 6_final.def} {
  set file $build/$name
  if {![file readable $file]} {
    error "workspace: can't read $file"
  }
  set source [file normalize $file]
  if {[file type $source] eq "link"} {
    set source "$source -> [file readlink $source]"
  }
  puts [format "workspace: reads %-26s %11d bytes, %s" $file [file size $file] $source]
}
