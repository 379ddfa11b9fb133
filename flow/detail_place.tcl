# ==============================================================================
# detail_place.tcl        Port buffers, design repair and legal placement
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set out $build/detail_place
file mkdir $out
source scripts/rebuffer_chains.tcl

read_db $build/scan/$design.odb
load_timing

lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjust

# The flow leaves the test ports free, so shift paths are buffered and repaired too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# Rebuffer chains out, and a second repair without them
if {[remove_buffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  remove_buffer_chains
}

# ------------------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------------------

detailed_placement

# Legalizing moves the cells that the first round upsized, so a second round
# with a wider margin recovers what it cost
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_pin_swap
if {[remove_buffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_pin_swap -sequence "sizeup,swap"
}
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_worst_slack -min -digits 3 >> $out/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $out/timing.rpt
report_checks -path_delay max -corner slow -digits 3 >> $out/timing.rpt
report_design_area >> $out/timing.rpt
puts [exec head -20 $out/timing.rpt]

write_db $out/$design.odb
