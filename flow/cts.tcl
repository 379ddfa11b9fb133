# ==============================================================================
# cts.tcl        Clock trees for clk and axil_clk
# ==============================================================================

source flow/settings.tcl
source scripts/clock_report.tcl
set_thread_count $threads
set out $build/cts
file mkdir $out

read_db $build/detail_place/$design.odb
load_timing

lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjust

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The kit's Liberty limits every output to a fanout of 8, clock nets too, so
# leaf clusters hold 8 sinks at most. Buffers 400 um apart on the upper
# levels keep the tree to about 15 stages across the core.
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size        8 \
  -distance_between_buffers     400 \
  -balance_levels \
  -apply_ndr                    none \
  -dont_use_dummy_load \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------

# The register file's tree is far shorter than the core's, so its root gets a
# chain of buffers at the port until its mean arrival meets that of clk
proc mean_arrival {clock} {
  return [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
}

set port     [[ord::get_db_block] findBTerm axil_clk]
set units    [[ord::get_db_block] getDbUnitsPerMicron]
set pad_x    [expr {double([[$port getBBox] xMin]) / $units}]
set pad_y    30.0
set target   [mean_arrival clk]
set arrival  [mean_arrival axil_clk]
set stage    0.0
set padding  0
while {$arrival + $stage / 2 < $target && $padding < 40} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net axil_clk -location [list $pad_x $pad_y] \
    -buffer_name axil_clk_pad$padding -net_name axil_clk_pad$padding
  estimate_parasitics -placement
  set previous $arrival
  set arrival  [mean_arrival axil_clk]
  set stage    [expr {$arrival - $previous}]
  incr padding
}
puts [format "axil_clk padding: %d buffers, mean arrival %.3f ns against %.3f ns" \
  $padding [expr {$arrival * 1e9}] [expr {$target * 1e9}]]

# ------------------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_insertion $out/clock.rpt
report_clock_latency -digits 3 > $out/latency.rpt
report_worst_slack -max -digits 3 > $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_worst_slack -min -digits 3 >> $out/timing.rpt
puts [exec cat $out/timing.rpt]

write_db $out/$design.odb
