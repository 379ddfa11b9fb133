# ==============================================================================
# global_place.tcl        Timing-driven global placement
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set out $build/global_place
file mkdir $out

read_db $build/pdn/$design.odb
load_timing

lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjust

# ------------------------------------------------------------------------------
# Place
# ------------------------------------------------------------------------------

# Timing weights steer the placement, but the netlist stays the starting one
# until repair before legalization
global_placement -density $place_density -timing_driven -routability_driven \
  -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Bank channel
# ------------------------------------------------------------------------------

# With the channel sized for them, the channel units still leave a few
# percent of their cells south of the inner row, where every wire to the rest
# of the unit goes round the row's ends. Those under the row are mirrored
# into the channel above it, which keeps their clusters together, and
# legalized with the spare groups. Cells west of the row stay, since the
# passage leads straight up. A second placement of the channel units alone
# was tried and does not converge (GPL-0305), and the placer's own regions
# fail on this floorplan with a negative region utilization.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set grow  [expr {round($halo * $units)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *tb0a*u_macro $name]} {
    set channel_high [expr {[[$inst getBBox] yMin] - $grow - round($row_height * $units)}]
  } elseif {[string match *tb1a*u_macro $name]} {
    set inner_low   [[$inst getBBox] yMin]
    set inner_west  [expr {[[$inst getBBox] xMin] - $grow}]
    set channel_low [expr {[[$inst getBBox] yMax] + $grow}]
  }
}

set members [channel_members $block]
set moved 0
set moved_area 0.0
foreach inst $members {
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$centre_y >= $inner_low || [$box xMax] < $inner_west} {
    continue
  }
  set y [expr {min($channel_low + $inner_low - $centre_y, $channel_high)}]
  $inst setLocation [$box xMin] $y
  set moved_area [expr {$moved_area + double([$box getDX]) * [$box getDY] / $units / $units}]
  incr moved
}
puts [format "bank channel: %d of %d cells moved from under the inner row, %.0f um2" \
  $moved [llength $members] $moved_area]

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_design_area >> $out/timing.rpt
puts [exec cat $out/timing.rpt]

write_db $out/$design.odb
