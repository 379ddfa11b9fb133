# ==============================================================================
# clock_report.tcl        Insertion delay and skew of both clock trees
# ==============================================================================

# Latency at every register and macro clock pin, midway between early and
# late, by clock and corner. Clock gates are no sinks and are left out.
proc report_clock_insertion {file} {
  set latencies [::clock_arrival::latencies {}]
  set report [open $file w]
  puts $report [format "%-10s %-6s %6s %9s %9s %9s %9s %9s" clock corner sinks min_ns mean_ns max_ns skew_ns macro_ns]
  set spread {}
  dict for {clock pins} $latencies {
    set times  {}
    set macros {}
    dict for {pin corners} $pins {
      set is_macro [expr {[string match RM_IHPSG13* [[[$pin instance] cell] name]]}]
      dict for {corner time} $corners {
        set ns [expr {$time * 1e9}]
        dict lappend times $corner $ns
        if {$is_macro} {
          dict lappend macros $corner $ns
        }
      }
    }
    dict for {corner values} $times {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set macro_range "-"
      if {[dict exists $macros $corner]} {
        set macro_values [dict get $macros $corner]
        set macro_range [format "%.3f-%.3f" [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
      }
      puts $report [format "%-10s %-6s %6d %9.3f %9.3f %9.3f %9.3f %s" $clock $corner [llength $values] \
        $low $mean $high [expr {$high - $low}] $macro_range]
      dict lappend spread $corner $low $high
    }
  }
  dict for {corner values} $spread {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-10s %-6s %6s %9.3f %9s %9.3f %9.3f" both $corner "" $low "" $high [expr {$high - $low}]]
  }
  close $report
  puts [exec cat $file]
}

# Latency of every register and macro clock pin at the slow corner, earliest
# first, as {seconds pin}
proc sink_times {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      lappend times [list [dict get $corners slow] $pin]
    }
  }
  return [lsort -real -index 0 $times]
}

proc percentile {times fraction} {
  return [lindex $times [expr {int($fraction * ([llength $times] - 1))}] 0]
}

# Each leaf driver whose sinks arrive on average before the floor gets one
# buffer ahead of its clock input a round, named with the prefix. The
# parasitics are estimated again after each round where a command is given.
proc delay_early_leaves {floor rounds prefix {estimate {estimate_parasitics -placement}}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set leaves {}
    foreach entry [sink_times] {
      lassign $entry time pin
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict lappend leaves [[$iterm getInst] getName] $time
        }
      }
    }
    set added 0
    dict for {name times} $leaves {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$mean >= $floor} {
        continue
      }
      set driver [$block findInst $name]
      set input  [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
      set buffer [odb::dbInst_create $block $master ${prefix}_$inserted]
      set net    [odb::dbNet_create $block ${prefix}_$inserted]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      $input disconnect
      $input connect $net
      [$buffer findITerm X] connect $net
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      incr inserted
      incr added
    }
    if {$estimate ne ""} {
      {*}$estimate
    }
    puts [format "early leaves, round %d: %d buffers, floor %.3f ns" $round $added [expr {$floor * 1e9}]]
    if {$added == 0} {
      break
    }
  }
  return $inserted
}
