# ==============================================================================
# ties.tcl        Tie cells regrouped by tile after placement
# ==============================================================================

source c0/flow/settings.tcl
set_thread_count $threads
set out $build/ties
file mkdir $out

read_db $build/global_place/$design.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tile  [expr {round($spare_tile * $units)}]
set kinds [list {*}$tie_high {*}$tie_low]

# Manhattan distance in um from a tie's centre to its farthest load
proc reach {inst net} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found load_x load_y
      set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  return [expr {double($farthest) / $::units}]
}

# ------------------------------------------------------------------------------
# Ties and their loads
# ------------------------------------------------------------------------------

# The spare groups keep their own ties on spare_*_low and spare_*_high. A tie
# that drives a port keeps the port alone, since the scan stage takes the
# port for its chain and then drops the tie.
set pool   {}
set loads  {}
set before {}
set pins   {}
set ports  {}
foreach master [dict keys $kinds] {
  dict set pool   $master {}
  dict set before $master {0 0.0}
  dict set pins   $master 0
  dict set ports  $master 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    continue
  }
  set net [[$inst findITerm [dict get $kinds $master]] getNet]
  if {$net ne "NULL" && [string match spare_* [$net getName]]} {
    continue
  }
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    dict incr ports $master
  } else {
    dict lappend pool $master [list [$inst getName] $inst]
  }
  lassign [dict get $before $master] count farthest
  if {$net eq "NULL"} {
    dict set before $master [list [incr count] $farthest]
    continue
  }
  dict set before $master [list [incr count] [expr {max($farthest, [reach $inst $net])}]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set key [list $master [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
    dict lappend loads $key [list $x $y $iterm]
    dict incr pins $master
  }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# A tile's loads of one kind are cut across their longer side into as few
# groups as the fanout allows, each side taking its share of the groups
proc split_loads {entries parts} {
  global tie_fanout
  if {$parts == 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set entries [lsort -integer -index [expr {$wide ? 0 : 1}] $entries]
  set count [llength $entries]
  set low_parts [expr {$parts / 2}]
  set low_count [expr {round(double($count) * $low_parts / $parts)}]
  set low_count [expr {min(max($low_count, $count - $tie_fanout * ($parts - $low_parts)), $tie_fanout * $low_parts)}]
  return [concat [split_loads [lrange $entries 0 $low_count-1] $low_parts] \
                 [split_loads [lrange $entries $low_count end] [expr {$parts - $low_parts}]]]
}

set groups {}
foreach key [lsort [dict keys $loads]] {
  set entries [dict get $loads $key]
  set parts [expr {([llength $entries] + $tie_fanout - 1) / $tie_fanout}]
  foreach group [split_loads $entries $parts] {
    lappend groups [list $key $group]
  }
}

# ------------------------------------------------------------------------------
# Rewire and place
# ------------------------------------------------------------------------------

# Ties are reused in name order, and new ones are named after their tile.
# Each is centred on its loads, and the spare stage's legalization gives it
# a site.
dict for {key entries} $loads {
  foreach entry $entries {
    [lindex $entry 2] disconnect
  }
}
dict for {master entries} $pool {
  dict set pool $master [lsort -index 0 $entries]
}

set after {}
foreach master [dict keys $kinds] {
  dict set after $master [list [dict get $ports $master] 0 0.0]
}
foreach entry $groups {
  lassign $entry key group
  lassign $key master column row
  set pin [dict get $kinds $master]
  lassign [dict get $after $master] count added farthest
  if {[llength [dict get $pool $master]] > 0} {
    set inst [lindex [dict get $pool $master] 0 1]
    dict set pool $master [lrange [dict get $pool $master] 1 end]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm $pin] connect $net
    }
  } else {
    set name tie_${column}_${row}_[string range $master 7 end]$added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net  [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin] connect $net
    incr added
  }

  set sum_x 0
  set sum_y 0
  foreach load $group {
    lassign $load x y iterm
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {round(double($sum_x) / [llength $group]) - $width / 2}]
  set y [expr {round(double($sum_y) / [llength $group]) - $height / 2}]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
                    [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setPlacementStatus PLACED
  dict set after $master [list [incr count] $added [expr {max($farthest, [reach $inst $net])}]]
}

set removed {}
dict for {master entries} $pool {
  dict set removed $master [llength $entries]
  foreach entry $entries {
    set inst [lindex $entry 1]
    set net [[$inst findITerm [dict get $kinds $master]] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $out/ties.rpt w]
puts $report [format "%-14s %6s %6s %6s %8s %6s %13s %13s" \
  Tie Pins Before After Removed Added "Reach before" "Reach after"]
foreach master [dict keys $kinds] {
  lassign [dict get $before $master] count_before reach_before
  lassign [dict get $after $master] count_after added reach_after
  puts $report [format "%-14s %6d %6d %6d %8d %6d %10.1f um %10.1f um" \
    $master [dict get $pins $master] $count_before $count_after [dict get $removed $master] $added \
    $reach_before $reach_after]
}
close $report
puts [exec cat $out/ties.rpt]

write_db $out/$design.odb
