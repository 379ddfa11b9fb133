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

# Timing weights steer the placement, but the netlist stays the starting one
# until repair before legalization
global_placement -density $place_density -timing_driven -routability_driven \
  -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_design_area >> $out/timing.rpt
puts [exec cat $out/timing.rpt]

write_db $out/$design.odb
