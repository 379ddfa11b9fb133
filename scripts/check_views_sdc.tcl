# ==============================================================================
# check_views_sdc.tcl        Hand-off SDC timed from the views alone
# ==============================================================================

source flow/settings.tcl
source scripts/timing_rows.tcl
set views  $::env(VIEWS)
set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views/${design}_$mode.sdc"}]
set failed 0

# ------------------------------------------------------------------------------
# Views of one corner
# ------------------------------------------------------------------------------

set index [lsearch -exact $corners $corner]
if {$index < 0 || $index % 3} {
  error "unknown corner '$corner'"
}
lassign [lrange $corners $index [expr {$index + 2}]] corner cell_corner sram_corner

define_corners $corner
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
set masters {}
foreach {macro pattern master} $macros {
  lappend masters $master
}
foreach master [lsort -unique $masters] {
  read_liberty [macro_view $master lib $sram_corner]
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
read_sdc $sdc

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set stand_alone [open $sdc]
set text [read $stand_alone]
close $stand_alone
foreach pattern {{\msource\M} {(^|[^\w.])/[A-Za-z]} {\{\*\}} {mean_arrival}} {
  if {[regexp -line -- $pattern $text match]} {
    puts "FAIL the SDC holds '[string trim $match]'"
    incr failed
  }
}

# Figures of the block's own constraints, written with the SDC
set expected {}
set unchecked_before {}
set figures [open $views/${design}_${mode}_slack.tsv]
while {[gets $figures line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    slack {
      lassign $fields kind at check direction clock slack count
      if {$at eq $corner} {
        dict set expected [list $check $direction $clock] [list $slack $count]
      }
    }
    unchecked {
      lappend unchecked_before [lrange $fields 1 end]
    }
    default {
      error "unread line in the figures: $line"
    }
  }
}
close $figures
if {![dict size $expected]} {
  error "no figures of corner $corner"
}

# Endpoints without a check fail. Ports without a port delay must be those
# of the block's own constraints (the resets, which have a maximum delay).
# OpenSTA also lists as unconstrained a flop's D pin whose only paths come
# from such a port, the first stage of a reset level's synchronizer. It
# passes only where a maximum-delay path from a port reaches it with slack
# of zero or more, in both sessions.
proc port_bound {pin} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay max]
  if {[llength $paths] != 1} {
    return ""
  }
  set path [lindex $paths 0]
  if {![$path is_path_delay]} {
    return ""
  }
  # The path lists its pins from the end point back; the slack is in seconds
  set start [get_full_name [lindex [[$path path] pins] end]]
  set slack [expr {[$path slack] * 1e9}]
  if {[llength [get_ports -quiet $start]] != 1 || ![string is double -strict $slack] || $slack < 0} {
    return ""
  }
  return [format "maximum delay from %s, slack %.3f" $start $slack]
}

set unchecked_now [unchecked_rows]
foreach row [lsort -unique [concat $unchecked_now $unchecked_before]] {
  set verdict ok
  set note ""
  if {[lsearch -exact $unchecked_now $row] < 0 || [lsearch -exact $unchecked_before $row] < 0} {
    set verdict FAIL
  } elseif {[string match "*unconstrained endpoint*" [lindex $row 0]]} {
    set note [port_bound [lindex $row 1]]
    if {$note eq ""} {
      set verdict FAIL
    } else {
      set note " ($note)"
    }
  } elseif {![string match "*missing set_*_delay*" [lindex $row 0]]} {
    set verdict FAIL
  }
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts "unchecked [lindex $row 1]: [lindex $row 0] $verdict$note"
}

set found {}
foreach row [slack_rows [list $corner]] {
  lassign $row at check direction clock slack count
  dict set found [list $check $direction $clock] [list $slack $count]
}
puts [format "%-6s %-6s %-7s %-9s %12s %12s %9s %9s" corner check paths clock own stand-alone endpoints endpoints]
foreach key [lsort [dict keys [dict merge $expected $found]]] {
  lassign $key check direction clock
  lassign [expr {[dict exists $expected $key] ? [dict get $expected $key] : {- -}}] own own_count
  lassign [expr {[dict exists $found $key] ? [dict get $found $key] : {- -}}] alone alone_count
  set verdict ok
  if {$own ne $alone || $own_count ne $alone_count} {
    set verdict FAIL
    incr failed
  }
  puts [format "%-6s %-6s %-7s %-9s %12s %12s %9s %9s %s" $corner $check $direction $clock $own $alone $own_count $alone_count $verdict]
}

if {$failed} {
  puts "VIEWS SDC FAIL $mode $corner: $failed"
  exit 1
}
puts "VIEWS SDC PASS $mode $corner"
