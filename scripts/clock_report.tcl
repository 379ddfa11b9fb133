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
