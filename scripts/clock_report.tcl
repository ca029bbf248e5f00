# Clock insertion and skew report

namespace eval clock_report {

  # Read the early and late arrival of each clock's rising edge at a pin, as {clock {early late}}
  proc arrivals {scene pin} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    set found {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text] {
      dict set found $clock [list $early $late]
    }
    return $found
  }

  proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }

  # Name at most a few of a list of names
  proc some {names} {
    set shown [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
      append shown " and [expr {[llength $names] - 5}] more"
    }
    return $shown
  }
}

set clock_report_clocks {clk clk_ring}
set clock_report_limited clk
set insertion_limit 380.0
set skew_limit 60.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
}
set failures {}

# Work in ps whatever the session's time unit
set unit_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]

# List the loaded scenes by name
set scenes {}
foreach scene [sta::scenes] {
  if {[catch {$scene name} name]} {
    set name $scene
  }
  lappend scenes $name
}
puts "clock report: [llength $scenes] scene(s): $scenes"
puts [format "clock report: limits for %s: insertion %.0f ps, skew %.0f ps" $clock_report_limited $insertion_limit $skew_limit]

# Check that every cell with logic has a timing view, so that no register is missed unseen
set unread {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
    dict set unread [$master getName] 1
  }
}
if {[dict size $unread] > 0} {
  lappend failures "no Liberty view for [clock_report::some [dict keys $unread]]"
}

# Collect the sinks: every register clock pin and the clock pin of every macro
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set latch_pins [dict create]
foreach pin [all_registers -clock_pins -level_sensitive] {
  dict set latch_pins [get_full_name $pin] 1
}
set macro_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macro_masters [$master getName]
  }
}
set kinds [dict create]
dict for {master count} $macro_masters {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  if {[llength $cells] != $count} {
    lappend failures "$count instance(s) of $master in the layout, [llength $cells] in the timing netlist"
  }
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/clk]
    if {$pin eq ""} {
      lappend failures "macro [get_full_name $cell] ($master) has no clk pin"
      continue
    }
    dict set sinks [get_full_name $pin] $pin
    dict set kinds [get_full_name $pin] [expr {[string match fakeram* $master] ? "sram" : "sensor"}]
  }
}
dict for {name pin} $sinks {
  if {![dict exists $kinds $name]} {
    dict set kinds $name [expr {[dict exists $latch_pins $name] ? "latch" : "flop"}]
  }
}
puts "clock report: [dict size $sinks] sinks, [dict size $macro_masters] macro type(s)"

foreach clock $clock_report_clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    lappend failures "clock $clock is not defined"
  }
}

foreach scene_name $scenes {

  # Sort every sink to the one clock whose rising edge reaches it
  set arrivals [dict create]
  set unclocked {}
  set shared {}
  dict for {name pin} $sinks {
    set found [dict filter [clock_report::arrivals $scene_name $pin] script {clock times} {
      expr {$clock in $clock_report_clocks}
    }]
    if {[dict size $found] == 0} {
      lappend unclocked $name
    } elseif {[dict size $found] > 1} {
      lappend shared $name
    } else {
      dict for {clock times} $found {
        dict set arrivals $clock $name $times
      }
    }
  }
  if {[llength $unclocked] > 0} {
    lappend failures "$scene_name: [llength $unclocked] sink(s) that no clock's rising edge reaches: [clock_report::some $unclocked]"
  }
  if {[llength $shared] > 0} {
    lappend failures "$scene_name: [llength $shared] sink(s) that several clocks reach: [clock_report::some $shared]"
  }

  foreach clock $clock_report_clocks {
    if {![dict exists $arrivals $clock]} {
      lappend failures "$clock/$scene_name: no clocked sinks"
      continue
    }

    # Count from the port, so that source latency is left out
    set origin {0.0 0.0}
    set port [get_ports -quiet $clock]
    if {$port ne ""} {
      set port_times [clock_report::arrivals $scene_name $port]
      if {![dict exists $port_times $clock]} {
        lappend failures "$clock/$scene_name: no arrival at port $clock"
        continue
      }
      set origin [dict get $port_times $clock]
    }
    lassign $origin origin_early origin_late

    # Take each sink's insertion midway between early and late, as the port budgets' reference does.
    # With the symmetric 5% derate this is the delay without derates.
    set values {}
    set flop_values {}
    set lates {}
    set counts [dict create flop 0 latch 0 sram 0 sensor 0]
    set fastest ""
    set slowest ""
    dict for {name times} [dict get $arrivals $clock] {
      lassign $times early late
      set insertion [expr {(($early - $origin_early) + ($late - $origin_late)) / 2.0 / $unit_ps}]
      set late [expr {($late - $origin_late) / $unit_ps}]
      lappend values $insertion
      lappend lates $late
      set kind [dict get $kinds $name]
      dict incr counts $kind
      if {$kind eq "flop"} {
        lappend flop_values $insertion
      }
      if {$fastest eq "" || $insertion < [lindex $fastest 1]} {
        set fastest [list $name $insertion]
      }
      if {$slowest eq "" || $insertion > [lindex $slowest 1]} {
        set slowest [list $name $insertion]
      }
    }
    set minimum [lindex $fastest 1]
    set maximum [lindex $slowest 1]
    set late_minimum [tcl::mathfunc::min {*}$lates]
    set late_maximum [tcl::mathfunc::max {*}$lates]
    set late_skew [expr {$late_maximum - $late_minimum}]

    puts [format "clock report: %-8s %-9s sinks %5d (flops %d, latches %d, srams %d, sensors %d)" \
      $clock $scene_name [llength $values] [dict get $counts flop] [dict get $counts latch] \
      [dict get $counts sram] [dict get $counts sensor]]
    puts [format "clock report: %-8s %-9s insertion min %.1f  mean %.1f  max %.1f  skew %.1f ps" \
      $clock $scene_name $minimum [clock_report::mean $values] $maximum [expr {$maximum - $minimum}]]
    if {[llength $flop_values] > 0} {
      puts [format "clock report: %-8s %-9s flops alone mean %.1f ps" $clock $scene_name [clock_report::mean $flop_values]]
    }
    puts [format "clock report: %-8s %-9s late max %.1f  late skew %.1f ps" $clock $scene_name $late_maximum $late_skew]
    puts [format "clock report: %-8s %-9s earliest %s, latest %s" $clock $scene_name \
      [lindex $fastest 0] [lindex $slowest 0]]

    # Check the core clock's late arrivals against its limits
    if {$clock in $clock_report_limited} {
      if {$late_maximum > $insertion_limit} {
        lappend failures [format "%s/%s: late insertion %.1f ps over %.0f ps" \
          $clock $scene_name $late_maximum $insertion_limit]
      }
      if {$late_skew > $skew_limit} {
        lappend failures [format "%s/%s: late skew %.1f ps over %.0f ps" $clock $scene_name $late_skew $skew_limit]
      }
      foreach kind {sram sensor} {
        if {[dict get $counts $kind] == 0} {
          lappend failures "$clock/$scene_name: no $kind clock pin among the sinks"
        }
      }
    }
  }
}

# Fail when a driver in the clock network has no parasitics, as with a SPEF of another layout
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set bare {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin eq "" && $port ne ""} {
      set pin [sta::get_port_pin $port]
    }
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend bare $name
    }
  }
}
if {[llength $bare] > 0} {
  lappend failures "[llength $bare] clock driver(s) without parasitics: [clock_report::some $bare]"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "clock report: FAIL $failure"
  }
  error "clock report: [llength $failures] failure(s)"
}
puts "clock report: PASS"
