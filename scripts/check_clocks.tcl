# ==============================================================================
# check_clocks.tcl        Clock insertion delay, skew and clock-path slew
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database    [setting CLOCK_DATABASE $build/final/$design.odb]

# A folder for each database, since the levels' checks run side by side
set out build/layout_checks/clocks/[join [lrange [file split [file normalize $database]] end-3 end-1] _]
file mkdir $out
set max_latency [setting CLOCK_MAX_LATENCY 3.0]
set max_skew    [setting CLOCK_MAX_SKEW 0.6]
set modes       [setting CLOCK_MODES {func constraints/sre_func.sdc shift constraints/sre_shift.sdc}]

# ------------------------------------------------------------------------------
# Session: one mode at one corner
# ------------------------------------------------------------------------------

# One corner is loaded per session, since the latencies of generated clocks
# mix when several corners are loaded together
if {[info exists ::env(CLOCK_SESSION)]} {
  lassign $::env(CLOCK_SESSION) mode corner
  set masters {}
  foreach {name pattern master} $macros {
    lappend masters $master
  }
  define_corners $corner
  foreach {name cell_corner sram_corner} $corners {
    if {$name eq $corner} {
      read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
      foreach master [lsort -unique $masters] {
        read_liberty -corner $corner [macro_view $master lib $sram_corner]
      }
    }
  }
  read_db $database
  read_sdc [dict get $modes $mode]

  # Clocks are propagated first, since estimate_parasitics skips the nets of
  # ideal clocks
  set_propagated_clock [all_clocks]
  if {$::env(CLOCK_SPEF) eq "placement"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }

  # Rise latency at each register and macro clock pin, midway between early
  # and late as in the flow's clock reports. Clock gates have a clock as
  # output and no active edge, so they are left out.
  sta::worst_slack_cmd max
  set file [open $out/$mode.$corner.txt w]
  foreach clock [all_clocks] {
    puts $file [list clock [get_property $clock name]]
  }
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] eq ""} {
      continue
    }
    set name  [sta::get_full_name $pin]
    set cell  [[[$pin instance] cell] name]
    set slew  [get_property $pin slew_max]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict size $found]} {
      puts $file [list sink - $name $cell - $slew]
    }
    dict for {clock times} $found {
      puts $file [list sink $clock $name $cell [expr {[dict get $times $corner] * 1e9}] $slew]
    }
  }
  close $file
  exit
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set failures 0
proc check {condition message} {
  puts "[expr {$condition ? "pass " : "FAIL "}] $message"
  if {!$condition} {
    incr ::failures
  }
}

proc finish {} {
  puts "$::failures failure(s)"
  exit [expr {$::failures > 0}]
}

if {![file exists $database]} {
  check 0 "no database $database"
  finish
}
if {![llength $modes] || ![llength $corners]} {
  check 0 "no modes or no corners to time"
}
foreach {mode sdc} $modes {
  if {![file exists $sdc]} {
    check 0 "$mode: no SDC $sdc"
  }
}
if {$failures} {
  finish
}
read_db $database
set block [ord::get_db_block]

set macro_masters {}
foreach {name pattern master} $macros {
  lappend macro_masters $master
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set corner_names {}
set spefs {}
foreach {corner cell_corner sram_corner} $corners {
  lappend corner_names $corner
  set name CLOCK_SPEF_[string toupper $corner]
  if {[info exists ::env($name)]} {
    dict set spefs $corner $::env($name)
  }
}

if {[dict size $spefs]} {
  set parasitics "SPEF given per corner"
  foreach corner $corner_names {
    if {![dict exists $spefs $corner]} {
      check 0 "no SPEF for corner $corner (CLOCK_SPEF_[string toupper $corner])"
    } elseif {![file exists [dict get $spefs $corner]]} {
      check 0 "no file [dict get $spefs $corner]"
    } else {
      append parasitics ", $corner [dict get $spefs $corner]"
    }
  }
} elseif {[setting CLOCK_PARASITICS ""] eq "placement"} {
  set parasitics "estimated from placement with the flow's wire RC, not extracted"
  foreach corner $corner_names {
    dict set spefs $corner placement
  }
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    check 0 "$database is not routed: give CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST, or CLOCK_PARASITICS=placement"
    finish
  }
  dict for {layer ohms} [cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $out/$design.spef
  foreach {corner scale} $rc_scale {
    exec sed -e "1,40s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $out/$design.spef > $out/$design.$corner.spef
    dict set spefs $corner $out/$design.$corner.spef
  }
  set parasitics "extracted with IHP_rcx_patterns.rules, cuts at the technology LEF's resistance, capacitance scaled by corner ($rc_scale), into $out"
}
if {$failures} {
  finish
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

set ::env(CLOCK_DATABASE) $database
set ::env(CLOCK_MODES)    $modes
foreach {mode sdc} $modes {
  foreach corner $corner_names {
    set ::env(CLOCK_SESSION) [list $mode $corner]
    set ::env(CLOCK_SPEF)    [dict get $spefs $corner]
    file delete $out/$mode.$corner.txt
    set start [clock seconds]
    if {[catch {exec [setting OPENROAD openroad] -exit -no_init -threads $threads [info script] \
                  > $out/$mode.$corner.log 2>@1}]} {
      check 0 "$mode $corner: session failed, see $out/$mode.$corner.log"
    }
    puts [format "      %s %s timed in %d s" $mode $corner [expr {[clock seconds] - $start}]]
  }
}
unset ::env(CLOCK_SESSION) ::env(CLOCK_SPEF)

# ------------------------------------------------------------------------------
# Latency and skew
# ------------------------------------------------------------------------------

proc row {mode corner clock times macros} {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-6s %-6s %-9s %6d %6d %8.3f %8.3f %8.3f %8.3f" $mode $corner $clock \
    [llength $times] $macros $low $mean $high [expr {$high - $low}]]
  return [list $high [expr {$high - $low}]]
}

puts "      database    $database"
puts "      parasitics  $parasitics"
puts "      latency     rise arrival at each register and macro clock pin, midway between early and late"
puts "      limits      latency $max_latency ns, skew $max_skew ns over both clocks"
puts [format "%-6s %-6s %-9s %6s %6s %8s %8s %8s %8s" mode corner clock sinks macros min_ns mean_ns max_ns skew_ns]

set results {}
set slews {}
foreach {mode sdc} $modes {
  foreach corner $corner_names {
    set file $out/$mode.$corner.txt
    if {![file exists $file]} {
      continue
    }
    set clocks {}
    set times {}
    set macro_sinks {}
    set unclocked 0
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[lindex $line 0] eq "clock"} {
        lappend clocks [lindex $line 1]
      } elseif {[lindex $line 0] eq "sink"} {
        lassign $line kind clock pin cell latency slew
        if {$clock eq "-"} {
          incr unclocked
          continue
        }
        dict lappend times $clock $latency
        dict lappend times both $latency
        dict lappend slews "$mode $corner" $slew
        if {$cell in $macro_masters} {
          dict lappend macro_sinks $clock $pin
          dict lappend macro_sinks both $pin
        }
      }
    }
    close $stream

    set empty  {}
    set macros 0
    set result {0 0}
    foreach clock [concat $clocks both] {
      if {![dict exists $times $clock]} {
        lappend empty $clock
        continue
      }
      set macros [expr {[dict exists $macro_sinks $clock] ? [llength [dict get $macro_sinks $clock]] : 0}]
      set result [row $mode $corner $clock [dict get $times $clock] $macros]
    }
    dict set results "$mode $corner" [list $empty $unclocked $macros {*}$result]
  }
}

foreach {mode sdc} $modes {
  foreach corner $corner_names {
    set key "$mode $corner"
    if {![dict exists $results $key]} {
      check 0 "$key: no latencies"
      continue
    }
    lassign [dict get $results $key] empty unclocked macros high skew
    if {[llength $empty]} {
      check 0 "$key: no sinks of [join $empty {, }]"
      continue
    }
    check [expr {$macros == $macro_count && $unclocked == 0}] \
      "$key: $macros of $macro_count macro clock pins among the sinks, $unclocked register clock pins reached by no clock"
    check [expr {$high <= $max_latency}] [format "%s: insertion delay %.3f ns, limit %.3f" $key $high $max_latency]
    check [expr {$skew <= $max_skew}]    [format "%s: skew %.3f ns, limit %.3f" $key $skew $max_skew]
  }
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

# The limit is checked only where the mode's SDC sets one, at the sink pins
foreach {mode sdc} $modes {
  set stream [open $sdc]
  regsub -all {\\\n} [read $stream] " " text
  close $stream
  set limits {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
      continue
    }
    set words [lrange [regexp -all -inline {\S+} $line] 1 end]
    set value [lindex [lsearch -all -inline -not -regexp $words {^-(clock_path|data_path|rise|fall)$}] 0]
    if {![string is double -strict $value]} {
      check 0 "$mode: clock-path slew limit '$value' in $sdc is not a number"
      continue
    }
    lappend limits $value
  }
  if {![llength $limits]} {
    puts "skip  $mode: $sdc sets no set_max_transition -clock_path, so clock-path slew is not limited"
    continue
  }
  set limit [tcl::mathfunc::min {*}$limits]
  foreach corner $corner_names {
    if {[dict exists $slews "$mode $corner"]} {
      set high [tcl::mathfunc::max {*}[dict get $slews "$mode $corner"]]
      check [expr {$high <= $limit}] [format "%s %s: clock pin slew %.3f ns, limit %.3f" $mode $corner $high $limit]
    }
  }
}

finish
