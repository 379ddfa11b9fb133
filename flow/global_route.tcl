# ==============================================================================
# global_route.tcl        Global routing and antenna repair
# ==============================================================================

source flow/settings.tcl
source scripts/clock_report.tcl
set_thread_count $threads
set out $build/global_route
file mkdir $out

read_db $build/post_cts/$design.odb
load_timing
set ::clock_tree_built 1
read_sdc constraints/sre_func.sdc
set_propagated_clock [all_clocks]

# Metal2 and Metal3 hold most pin access, so they keep more spare capacity.
# With 0.65 and 0.5 there the router did not clear overflow in 45 rounds.
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $out/timing_routed.rpt
report_worst_slack -min -digits 3 >> $out/timing_routed.rpt
puts [exec cat $out/timing_routed.rpt]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Nets that routing made longer than placement estimated, such as those
# that go round a macro row, are buffered first. Over the incremental routes
# this repair ran for more than 20 minutes without a result, so it runs on
# the full route and only the legalization is routed again.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_design.rpt

# Timing repair runs on a full route and is routed again in full after it.
# In an incremental session the router's edge usage underflowed on a B0
# netlist with the reset levels (GRT-0229, usage 65535), also when the
# session started from a full route.
global_route -congestion_iterations 100 -congestion_report_file $out/congestion_rerouted.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0.05 -repair_tns 100
# A hold margin of 0.05 ns left four macro data inputs 0.02 to 0.04 ns
# short at sign-off (f04, f05)
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $out/congestion_repair.rpt

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $out/antenna.rpt

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_insertion $out/clock.rpt
report_worst_slack -max -digits 3 > $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_worst_slack -min -digits 3 >> $out/timing.rpt
report_tns -min -digits 3 >> $out/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $out/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $out/timing.rpt
puts [exec cat $out/timing.rpt]

write_guides $out/$design.guide
write_db $out/$design.odb
