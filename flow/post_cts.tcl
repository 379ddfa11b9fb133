# ==============================================================================
# post_cts.tcl        Setup and hold repair against the built trees
# ==============================================================================

source flow/settings.tcl
source scripts/clock_report.tcl
set_thread_count $threads
set out $build/post_cts
file mkdir $out

read_db $build/cts/$design.odb
load_timing

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc constraints/sre_func.sdc
set_propagated_clock [all_clocks]

lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjust

# Shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -setup_margin 0.05

# ------------------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_clock_insertion $out/clock.rpt
report_worst_slack -max -digits 3 > $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_worst_slack -min -digits 3 >> $out/timing.rpt
report_tns -min -digits 3 >> $out/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $out/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $out/timing.rpt
report_checks -path_delay max -corner slow -digits 3 >> $out/timing.rpt
report_design_area >> $out/timing.rpt
puts [exec head -20 $out/timing.rpt]

write_db $out/$design.odb
