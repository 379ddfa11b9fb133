# ==============================================================================
# eco.tcl        Timing and slew repair on the routed block
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set out $build/eco
file mkdir $out

read_db $build/antenna/$design.odb
load_timing
set ::clock_tree_built 1
read_sdc constraints/sre_func.sdc
set_propagated_clock [all_clocks]

lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# One extraction model serves both corners. The timer sees the result only
# through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/routed.spef
foreach {corner cell_corner sram_corner} $corners {
  read_spef -corner $corner $out/routed.spef
}

report_worst_slack -max -digits 3 > $out/timing_before.rpt
report_tns -digits 3 >> $out/timing_before.rpt
report_worst_slack -min -digits 3 >> $out/timing_before.rpt
report_check_types -max_slew -max_capacitance -violators >> $out/timing_before.rpt
puts [exec head -3 $out/timing_before.rpt]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# The tree builder left the first level of axil_clk driving 32 buffers, and
# the kit's Liberty allows 8. Each clock driver above 8 loads gets a buffer
# for every group of 8 neighbouring loads.
set block        [ord::get_db_block]
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set splits       0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lsort -integer -index 1 [lmap iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    list $iterm {*}[[$iterm getInst] getLocation]
  }]]
  if {[llength $loads] <= 8} {
    continue
  }
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group  [lrange $loads $first [expr {$first + 7}]]
    set buffer [odb::dbInst_create $block $split_master clk_split_$splits]
    set net    [odb::dbNet_create $block clk_split_net_$splits]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$output getNet]
    [$buffer findITerm X] connect $net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr splits
  }
}
puts "clock fanout: $splits buffers"

# Shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

repair_design
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Nets named like an instance (the tree's delay buffers) break the netlist
# that Verilog readers take, so they get a suffix
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Every signal wire is removed and the block is routed again from a fresh
# global route. Routing only the touched nets among the old wires left the
# router at 887,000 violations after its first pass (and at 765,000 after
# two on the r01 database), so it was given up.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

detailed_route \
  -droute_end_iter      64 \
  -output_drc           $out/drc.rpt \
  -verbose              1

for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $out/antenna_$round.rpt] == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route \
    -droute_end_iter      64 \
    -output_drc           $out/drc.rpt \
    -verbose              1
}
check_antennas -report_file $out/antenna.rpt
set markers [expr {[file exists $out/drc.rpt] ? [llength [regexp -all -inline -line {^violation type} [exec cat $out/drc.rpt]]] : 0}]
puts "router violations $markers"

# Written before the extraction, which drops the router's patches
write_db $out/$design.odb

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/final.spef
foreach {corner cell_corner sram_corner} $corners {
  read_spef -corner $corner $out/final.spef
}
report_worst_slack -max -digits 3 > $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_worst_slack -min -digits 3 >> $out/timing.rpt
report_tns -min -digits 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $out/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $out/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $out/timing.rpt
report_checks -path_delay max -corner slow -digits 3 >> $out/timing.rpt
puts [exec head -4 $out/timing.rpt]
