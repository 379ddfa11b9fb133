# ==============================================================================
# floorplan.tcl        Scan replacement, core size and tracks
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set out $build/floorplan
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
foreach {name pattern master} $macros {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    read_lef [macro_view $master lef]
  }
}
read_verilog $build/synth/$design.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ABC strings plain buffers along its high-fanout nets, which repair can only
# lengthen. They go here, and repair builds proper trees after placement.
load_timing
remove_buffers

# ------------------------------------------------------------------------------
# Scan replacement
# ------------------------------------------------------------------------------

# The grid builder leaves scan_replace unstable on this kit, so flops are
# swapped by hand here, ahead of the grid. Chains are stitched after placement.
set replaced 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $old_master]} {
    continue
  }
  set name [$inst getName]
  $inst rename "${name}__unscanned"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $old_master]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr replaced
}

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

proc master_area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set cell_area  0.0
set macro_area 0.0
set sizes      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
foreach {name pattern master} $macros {
  set m [$db findMaster $master]
  dict set sizes $name [list [expr {double([$m getWidth]) / $units}] [expr {double([$m getHeight]) / $units}]]
}

set group_area 0.0
foreach {kind master count} $spare_group {
  set group_area [expr {$group_area + $count * [master_area [$db findMaster $master]]}]
}

# A tile holds standard cells when a tenth of it lies outside every macro halo
proc spare_tiles {width height sizes} {
  global spare_tile halo
  set boxes {}
  foreach {name x y orient} [macro_places $width $height $sizes] {
    lassign [dict get $sizes $name] w h
    lappend boxes [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $w + $halo}] [expr {$y + $h + $halo}]]
  }
  set tiles 0
  for {set tx 0.0} {$tx < $width} {set tx [expr {$tx + $spare_tile}]} {
    for {set ty 0.0} {$ty < $height} {set ty [expr {$ty + $spare_tile}]} {
      set free 0
      set samples 0
      for {set sx [expr {$tx + 5}]} {$sx < min($tx + $spare_tile, $width)} {set sx [expr {$sx + 10}]} {
        for {set sy [expr {$ty + 5}]} {$sy < min($ty + $spare_tile, $height)} {set sy [expr {$sy + 10}]} {
          incr samples
          set covered 0
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$sx > $x0 && $sx < $x1 && $sy > $y0 && $sy < $y1} {
              set covered 1
              break
            }
          }
          if {!$covered} {
            incr free
          }
        }
      }
      if {$samples > 0 && $free >= 0.1 * $samples} {
        incr tiles
      }
    }
  }
  return $tiles
}

# Spare groups follow the core size, so the two are settled together
set groups 0
for {set round 0} {$round < 8} {incr round} {
  set core_area [expr {($cell_area + $groups * $group_area + $macro_area) / $utilization}]
  set core_width  [grid_up [expr {sqrt($core_area * $aspect)}] $site_width]
  set core_height [grid_up [expr {$core_area / $core_width}] $row_height]
  set next [spare_tiles $core_width $core_height $sizes]
  if {$next == $groups} {
    break
  }
  set groups $next
}

lassign $core_margin margin_x margin_y
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# The cells' pins sit on a 0.48 x 0.42 grid, which the kit's own tracks miss
lassign $track_pitch pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set start_util [expr {($cell_area + $groups * $group_area + $macro_area) / ($core_width * $core_height)}]
set report [open $out/floorplan.rpt w]
puts $report [format "%-24s %d" scan_replaced $replaced]
puts $report [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-24s %d" spare_groups $groups]
puts $report [format "%-24s %.1f" spare_area_um2 [expr {$groups * $group_area}]]
puts $report [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %.2f x %.2f" core_um $core_width $core_height]
puts $report [format "%-24s %.4f" start_utilization $start_util]
close $report
puts [exec cat $out/floorplan.rpt]

write_db $out/$design.odb
