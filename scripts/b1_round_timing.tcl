# ==============================================================================
# b1_round_timing.tcl        Setup and hold of the B1 rounding carry
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set out build/b1_round
file mkdir $out

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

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

set database  [setting DB $build/final/$design.odb]
set tie_name  [setting TIE_INSTANCE u_round_bit.u_cell]
set min_setup [setting MIN_SETUP_SLACK 0.0]
set min_hold  [setting MIN_HOLD_SLACK 0.0]

# ------------------------------------------------------------------------------
# Database and timing
# ------------------------------------------------------------------------------

if {![file exists $database]} {
  check 0 "no database $database"
  finish
}
read_db $database
set block [ord::get_db_block]

# A clock port that still reaches register clock pins directly has no tree
set clock_tree 1
foreach port {clk axil_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock_tree 0
    }
  }
}

# Port budgets count from the mean clock arrival once the trees exist
if {$clock_tree} {
  set ::clock_tree_built 1
}
load_timing
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set spefs {}
foreach {corner cell_corner sram_corner} $corners {
  if {[info exists ::env(SPEF_$corner)]} {
    dict set spefs $corner $::env(SPEF_$corner)
  }
}

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}

if {[dict size $spefs]} {
  set parasitics "SPEF"
  foreach {corner cell_corner sram_corner} $corners {
    if {![dict exists $spefs $corner]} {
      check 0 "no SPEF for corner $corner (SPEF_$corner)"
    } elseif {![file exists [dict get $spefs $corner]]} {
      check 0 "no file [dict get $spefs $corner]"
    } else {
      read_spef -corner $corner [dict get $spefs $corner]
      append parasitics ", $corner [dict get $spefs $corner]"
    }
  }
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes of $guided nets"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no routing guides in the database"
}
if {$failures} {
  finish
}

# ------------------------------------------------------------------------------
# Tie cell and its loads
# ------------------------------------------------------------------------------

lassign $tie_low tie_master tie_pin
set tie [$block findInst $tie_name]
if {$tie eq "NULL"} {
  check 0 "tie cell $tie_name not found"
  finish
}
set master [[$tie getMaster] getName]
if {$master ne $tie_master} {
  check 0 "$tie_name is $master, not $tie_master"
  finish
}
set tie_net [[$tie findITerm $tie_pin] getNet]
if {$tie_net eq "NULL"} {
  check 0 "$tie_name/$tie_pin drives no net"
  finish
}

set loads {}
set pins [[get_pins $tie_name/$tie_pin] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_load]} {
    lappend loads $pin
  }
}
$pins finish
check [expr {[llength $loads] > 0}] "tie cell $tie_name ($master) drives [llength $loads] loads on net [$tie_net getName]"

# ------------------------------------------------------------------------------
# Fan-out cone
# ------------------------------------------------------------------------------

# Forward through combinational cells, stopping at register and macro inputs
# and at output ports. The pins are kept as timer objects, so escaped names
# are never parsed again.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers $cell 1
}

set endpoints {}
set visited   {}
set queue     $loads
while {[llength $queue]} {
  set queue [lassign $queue pin]
  set cell  [$pin instance]
  if {[$pin is_top_level_port] || [dict exists $registers $cell]} {
    dict set endpoints $pin 1
    continue
  }
  if {[dict exists $visited $cell]} {
    continue
  }
  dict set visited $cell 1
  set cell_pins [$cell pin_iterator]
  while {[$cell_pins has_next]} {
    set output [$cell_pins next]
    if {![$output is_driver]} {
      continue
    }
    set net_pins [$output connected_pin_iterator]
    while {[$net_pins has_next]} {
      set load [$net_pins next]
      if {[$load is_load]} {
        lappend queue $load
      }
    }
    $net_pins finish
  }
  $cell_pins finish
}
set endpoints [dict keys $endpoints]
check [expr {[llength $endpoints] > 0}] "cone of [llength $endpoints] register endpoints and [dict size $visited] combinational cells"
if {$failures} {
  finish
}

# ------------------------------------------------------------------------------
# Tie cell removal
# ------------------------------------------------------------------------------

# A case value against the tie cell's constant only draws a warning
# (STA-1521), and which of the two the timer keeps has not been the same in
# every release. The cell leaves this session, so the case value on the loads
# is the only constant. The database on disk is not written.
$tie setDoNotTouch 0
[$tie findITerm $tie_pin] disconnect
odb::dbInst_destroy $tie

# ------------------------------------------------------------------------------
# Slack with the bit at 0 and at 1
# ------------------------------------------------------------------------------

# Worst slack at one endpoint, or the reason there is none
proc endpoint_slack {pin delay scene} {
  set ends [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
  if {[llength $ends]} {
    return [get_property [lindex $ends 0] slack]
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return constant
  }
  return unread
}

proc worst {slacks} {
  set found {- -}
  dict for {pin slack} $slacks {
    if {[string is double -strict $slack] && ([lindex $found 0] eq "-" || $slack < [lindex $found 0])} {
      set found [list $slack [get_full_name $pin]]
    }
  }
  return $found
}

proc slack_text {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

# An endpoint that the bit holds constant has no path to time. With the bit
# at 0 this is expected for the fraction bits that only the rounding carry
# reaches.
foreach bit {0 1} {
  set_case_analysis $bit $loads
  set held 0
  foreach pin $loads {
    if {[sta::pin_sim_logic_value $pin] eq $bit} {
      incr held
    }
  }
  check [expr {$held == [llength $loads]}] "bit $bit: $held of [llength $loads] loads read logic $bit"

  set read($bit)     0
  set constant($bit) 0
  foreach pin $endpoints {
    set setup_slack [endpoint_slack $pin max slow]
    set hold_slack  [endpoint_slack $pin min fast]
    if {[string is double -strict $setup_slack] && [string is double -strict $hold_slack]} {
      incr read($bit)
    } elseif {$setup_slack eq "constant" && $hold_slack eq "constant"} {
      incr constant($bit)
    }
    dict set setup($bit) $pin $setup_slack
    dict set hold($bit)  $pin $hold_slack
  }
  unset_case_analysis $loads
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $out/b1_round_timing.rpt w]
proc line {report text} {
  puts $report $text
  puts $text
}

line $report "database    $database"
line $report "clocks      [expr {$clock_tree ? "propagated through the built trees" : "ideal, no clock tree"}]"
line $report "parasitics  $parasitics"
line $report "tie cell    $tie_name ($master), removed in this session, loads held by case analysis"
line $report "slack       setup at corner slow, hold at corner fast, in ns"
line $report ""
line $report [format "%-48s %9s %9s %9s %9s" endpoint setup_0 setup_1 hold_0 hold_1]
set named {}
foreach pin $endpoints {
  lappend named [list [get_full_name $pin] $pin]
}
foreach entry [lsort -dictionary -index 0 $named] {
  lassign $entry name pin
  line $report [format "%-48s %9s %9s %9s %9s" $name \
    [slack_text [dict get $setup(0) $pin]] [slack_text [dict get $setup(1) $pin]] \
    [slack_text [dict get $hold(0) $pin]]  [slack_text [dict get $hold(1) $pin]]]
}
line $report ""
line $report [format "%-4s %6s %5s %9s %9s %-48s %9s" bit found read constant setup register hold]
foreach bit {0 1} {
  lassign [worst $setup($bit)] setup_slack setup_pin
  set hold_slack [lindex [worst $hold($bit)] 0]
  line $report [format "%-4s %6d %5d %9d %9s %-48s %9s" $bit [llength $endpoints] $read($bit) $constant($bit) \
    [slack_text $setup_slack] $setup_pin [slack_text $hold_slack]]
  set worst_setup($bit) $setup_slack
}
close $report

# With the bit at 1 every register of the cone is live, as in B1
check [expr {$read(0) + $constant(0) == [llength $endpoints]}] \
  "bit 0: $read(0) endpoints read and $constant(0) constant, of [llength $endpoints]"
check [expr {$read(1) == [llength $endpoints]}] \
  "bit 1: $read(1) endpoints read and $constant(1) constant, of [llength $endpoints]"
check [expr {[string is double -strict $worst_setup(1)] && $worst_setup(1) >= $min_setup}] \
  "bit 1: worst setup slack [slack_text $worst_setup(1)] ns, required $min_setup ns"
set worst_hold [lindex [worst $hold(1)] 0]
check [expr {[string is double -strict $worst_hold] && $worst_hold >= $min_hold}] \
  "bit 1: worst hold slack [slack_text $worst_hold] ns, required $min_hold ns"
finish
