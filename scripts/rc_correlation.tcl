# ==============================================================================
# rc_correlation.tcl        Placement wire estimate against extraction
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

set database $::env(RC_DATABASE)
set spef     $::env(RC_SPEF)
set report   $::env(RC_REPORT)
set count    [expr {[info exists ::env(RC_NETS)] ? $::env(RC_NETS) : 12}]

define_corners slow
set masters {}
foreach {name pattern master} $macros {
  lappend masters $master
}
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master [lsort -unique $masters] {
  read_liberty -corner slow [macro_view $master lib slow_1p08V_125C]
}
read_db $database
read_sdc constraints/sre_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

# The longest signal nets by half perimeter, and the clock nets of the two
# band roots
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  lappend spans [list [$net getName] [expr {double($x1 - $x0 + $y1 - $y0) / $units}]]
}
set nets [lmap item [lrange [lsort -real -decreasing -index 1 $spans] 0 [expr {$count - 1}]] {lindex $item 0}]

proc wire_cap {name} {
  return [[get_nets $name] wire_capacitance [sta::cmd_scene] max]
}

# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------

proc measure {nets} {
  set result {}
  foreach name $nets {
    dict set result $name [wire_cap $name]
  }
  return $result
}

estimate_parasitics -placement
set placed [measure $nets]
set placed_wns [sta::worst_slack_cmd max]

read_spef -corner slow $spef
set extracted [measure $nets]
set extracted_wns [sta::worst_slack_cmd max]

set file [open $report w]
puts $file [format "%-40s %8s %10s %10s %6s" net span_um cap_place cap_extr ratio]
foreach item $spans {
  lassign $item name span
  if {$name ni $nets} {
    continue
  }
  set cap_place [dict get $placed $name]
  set cap_extr  [dict get $extracted $name]
  puts $file [format "%-40s %8.0f %8.1ffF %8.1ffF %6.2f" [string range $name 0 39] $span \
    [expr {$cap_place * 1e15}] [expr {$cap_extr * 1e15}] [expr {$cap_extr / max($cap_place, 1e-18)}]]
}
puts $file [format "worst setup slack, slow corner: placement estimate %.3f ns, extracted %.3f ns" \
  [expr {$placed_wns * 1e9}] [expr {$extracted_wns * 1e9}]]
close $file
puts [exec cat $report]
