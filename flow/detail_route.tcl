# ==============================================================================
# detail_route.tcl        Detailed routing on Metal1 to Metal5
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set out $build/detail_route
file mkdir $out

read_db $build/global_route/$design.odb

lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

detailed_route \
  -droute_end_iter      64 \
  -output_drc           $out/drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

check_antennas -report_file $out/antenna.rpt
set markers [expr {[file exists $out/drc.rpt] ? [llength [regexp -all -inline -line {^violation type} [exec cat $out/drc.rpt]]] : 0}]
puts "router violations $markers"

write_db $out/$design.odb
