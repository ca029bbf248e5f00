# ECO import: new and changed registers with their fan-in cones

source eco/flow/settings.tcl
eco_open $released/6_final.odb
source $build/eco/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set touched [dict create]
set added {}
set removed {}

# Take the scan twin of a plain flop, which is what the released flops became
proc database_master {name} {
  global db
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set name SDFHx${drive}_ASAP7_75t_$flavour
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# Follow a port through its input buffer to the net that the logic reads
proc port_logic_net {bterm} {
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Escape the bus brackets of a netlist name as the database stores them
proc database_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Create the new registers, with their outputs on new nets
set nets [dict create]
foreach record $eco_new_registers {
  lassign $record name master pins
  if {[$block findInst $name] ne "NULL"} {
    error "eco: new register $name is already in the database"
  }
  set inst [odb::dbInst_create $block [database_master $master] [database_name $name]]
  lappend added [$inst getName]
  set output [dict get $pins QN]
  set net [odb::dbNet_create $block [database_name $eco_prefix$output]]
  [$inst findITerm QN] connect $net
  dict set nets $output $net
}
puts "eco: [llength $eco_new_registers] new registers created"

# Map the cone's leaves onto the database
foreach leaf $eco_leaves {
  lassign $leaf net kind reference pin new
  switch $kind {
    register - macro {
      if {$new} {
        continue
      }
      set inst [$block findInst $reference]
      if {$inst eq "NULL"} {
        error "eco: leaf $reference is not in the released database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: leaf $reference has no pin $pin"
      }
      set database_net [$iterm getNet]
      if {$database_net eq "NULL"} {
        set database_net [odb::dbNet_create $block [database_name $eco_prefix$net]]
        $iterm connect $database_net
      }
    }
    port {
      set bterm [$block findBTerm $reference]
      if {$bterm eq "NULL"} {
        error "eco: leaf port $reference is missing"
      }
      set database_net [port_logic_net $bterm]
    }
    default {
      error "eco: leaf $net of kind $kind is not handled"
    }
  }
  dict set nets $net $database_net
  touch $database_net
}
puts "eco: [llength $eco_leaves] leaves mapped"

# Copy the cone cells, with new nets inside the cone
proc cone_net {name} {
  global nets block eco_prefix
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block [database_name $eco_prefix$name]]
  }
  return [dict get $nets $name]
}

foreach record $eco_cone_cells {
  lassign $record name master pins
  set inst [odb::dbInst_create $block [database_master $master] [database_name $eco_prefix$name]]
  if {$inst eq "NULL"} {
    error "eco: could not create $eco_prefix$name"
  }
  lappend added [$inst getName]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [cone_net $net]
  }
}
puts "eco: [llength $eco_cone_cells] cone cells copied"

# Connect the new registers' data inputs
foreach record $eco_new_registers {
  lassign $record name master pins
  set inst [$block findInst $name]
  dict for {pin net} $pins {
    if {$pin in {QN CLK}} continue
    [$inst findITerm $pin] connect [cone_net $net]
  }
}

# Move the changed registers onto their new cones, keeping the released data nets for the sweep
set released_nets {}
foreach record $eco_changed_registers {
  lassign $record name master pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: changed register $name is not in the released database"
  }
  dict for {pin net} $pins {
    if {$pin in {QN CLK}} continue
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend released_nets [$old getName]
      $iterm disconnect
    }
    $iterm connect [cone_net $net]
  }
}
puts "eco: [llength $eco_changed_registers] changed registers moved onto their new cones"

# Sweep the released logic left without loads. Registers, macros and ports stay.
set pending $released_nets
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} continue
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC|TAPCELL|FILLER)} [$master getName]]} continue
    set other_loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set other_loads 1
      }
    }
    if {$other_loads} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        touch $input
        lappend pending [$input getName]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] released cells swept"

# Take the listed hold buffers off, joining their loads to their inputs
foreach name $eco_hold_buffers_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
    error "eco: $name is not a released buffer"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength [$output getBTerms]] > 0} {
    error "eco: $name drives a port"
  }
  lappend removed "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  dict unset touched [$output getName]
  odb::dbNet_destroy $output
  touch $input
  puts "eco: hold buffer $name taken off, [llength $loads] loads joined to [$input getName]"
}

# Keep only nets that still exist
set touched_nets [lsort [lmap name [dict keys $touched] { if {[$block findNet $name] ne "NULL"} { set name } else continue }]]
foreach name [dict keys $nets] {
  set net [dict get $nets $name]
  if {[string match $eco_prefix* [$net getName]]} {
    lappend touched_nets [$net getName]
  }
}
set touched_nets [lsort -unique $touched_nets]

file mkdir $build/eco
eco_write_list $build/eco/added_import.txt $added
eco_write_list $build/eco/removed.txt $removed
eco_write_list $build/eco/touched_import.txt $touched_nets
puts "eco import: [llength $added] cells added, [llength $removed] removed, [llength $touched_nets] nets touched"

eco_save e1_import
