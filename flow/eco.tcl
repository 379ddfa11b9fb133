# ==============================================================================
# eco.tcl        Timing, slew and clock repair on the routed block
# ==============================================================================

source flow/settings.tcl
source scripts/clock_report.tcl
set_thread_count $threads

# A round reads a routed database with its extraction and writes both again
set input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "extract"}]
set out    $build/[expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
file mkdir $out

read_db $build/$input/$design.odb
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

# Nets that the repair changes have no parasitics until the final extraction
# (EST-0027), and no net can be rebuffered over extracted parasitics
# (RSZ-0075), so long nets are buffered by hand below and the repair
# resizes cells and adds hold buffers.
foreach {corner scale} $rc_scale {
  read_spef -corner $corner $build/$input/$design.$corner.spef
}

proc report_state {file} {
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
  report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $file
  report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $file
  report_checks -path_delay max -corner slow -digits 3 >> $file
}

# Nets whose extraction falls apart although LVS finds them whole
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set partial {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set listing 1
  } elseif {[string match "Found *" $line]} {
    set listing 0
  } elseif {$listing && [string match " *" $line] && ![string match "  *" $line]} {
    lappend partial [string trim $line]
  }
}
puts "eco partial parasitics: [llength $partial] nets"

report_state $out/timing_before.rpt
report_clock_insertion $out/clock_before.rpt
puts [exec head -4 $out/timing_before.rpt]

set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Rebuffer chains
# ------------------------------------------------------------------------------

# Setup repair at global route can string single-load rebuffer cells along a
# side path (48 on the decoder's record size in run f13, 6.4 ns of a 10.4 ns
# path), and no later repair takes them out. Chains of six or more go before
# this round's edits, and their nets are routed again below.
source scripts/rebuffer_chains.tcl
remove_rebuffer_chains 6

# ------------------------------------------------------------------------------
# Early clock leaves
# ------------------------------------------------------------------------------

# The extracted trees spread wider than the estimated ones (0.36 ns after
# the tree, 0.73 ns extracted on f05). A leaf with a sink more than the
# spread below the latest sink gets one buffer ahead of its clock input.
set clock_spread 0.54e-9
set earliest {}
foreach entry [sink_times] {
  lassign $entry time pin
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [[$iterm getInst] getName]
      if {![dict exists $earliest $leaf] || $time < [dict get $earliest $leaf]} {
        dict set earliest $leaf $time
      }
    }
  }
}
set latest [lindex [sink_times] end 0]
set delayed 0
dict for {leaf time} $earliest {
  if {$time >= $latest - $clock_spread} {
    continue
  }
  set driver [$block findInst $leaf]
  set input  [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
  set index  0
  while {[$block findInst eco_clock_$index] ne "NULL" || [$block findNet eco_clock_$index] ne "NULL"} {
    incr index
  }
  lassign [$driver getLocation] x y
  insert_buffer -net [get_nets -of_objects [get_pins $leaf/$input]] -buffer_cell sg13g2_buf_2 \
    -load_pins [get_pins $leaf/$input] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_clock_$index -net_name eco_clock_$index
  incr delayed
}
puts "eco clock leaves: $delayed buffers, latest sink [format %.3f [expr {$latest * 1e9}]] ns"

# ------------------------------------------------------------------------------
# Decode tables
# ------------------------------------------------------------------------------

# The decoder's second cycle ends at a DT address and misses first, while
# the DT read into its capture register has time to spare. Such a DT clock
# pin gets a buffer of its own a round, as long as the pin stays before the
# latest sink. Where the read would keep less than 0.3 ns, the capture
# registers of that read get a buffer ahead of their clock pins in the same
# round, so that the read keeps its slack and the loop through the table
# keeps its length (f07 stopped at -0.389 ns with the read at 0.29 ns).
proc capture_clock_pins {macro} {
  set pins {}
  foreach output [get_pins $macro/A_DOUT*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      foreach clock [get_pins -of_objects [get_cells -of_objects $load] -filter "lib_pin_name==CLK"] {
        dict set pins [get_full_name $clock] $clock
      }
    }
  }
  return $pins
}

set arrivals {}
foreach entry [sink_times] {
  dict set arrivals [get_full_name [lindex $entry 1]] [lindex $entry 0]
}
foreach {name pattern master} $macros {
  if {$name ni {dt0 dt1}} {
    continue
  }
  set macro [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] $pattern] 0]
  set clock_pin $macro/A_CLK
  set captures  [capture_clock_pins $macro]
  set capture_latest [tcl::mathfunc::max {*}[lmap pin [dict keys $captures] {dict get $arrivals $pin}]]
  set capture_pads 0
  for {set pad 0} {$pad < 4} {incr pad} {
    set inputs  [get_pins [list $macro/A_ADDR* $macro/A_MEN $macro/A_REN]]
    set address [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_max}]]
    set read    [tcl::mathfunc::min {*}[lmap pin [get_pins $macro/A_DOUT*] {get_property $pin slack_max}]]
    if {$address >= 0.0 || [dict get $arrivals $clock_pin] + 0.15e-9 * ($pad + 1) > $latest} {
      break
    }
    if {$read < 0.3 + 0.15} {
      if {$capture_latest + 0.15e-9 * ($capture_pads + 1) > $latest} {
        break
      }
      set groups {}
      set nets   {}
      dict for {pin_name pin} $captures {
        set net [get_nets -of_objects $pin]
        dict lappend groups [get_full_name $net] $pin
        dict set nets [get_full_name $net] $net
      }
      dict for {net_name pins} $groups {
        lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
        set index 0
        while {[$block findInst eco_${name}_capture_$index] ne "NULL"} {
          incr index
        }
        insert_buffer -net [dict get $nets $net_name] -buffer_cell sg13g2_buf_4 -load_pins $pins \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name eco_${name}_capture_$index -net_name eco_${name}_capture_$index
      }
      incr capture_pads
    }
    lassign [[[$block findInst $macro] findITerm A_CLK] getAvgXY] found x y
    set index 0
    while {[$block findInst eco_${name}_clock_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -net [get_nets -of_objects [get_pins $clock_pin]] -buffer_cell sg13g2_buf_4 \
      -load_pins [get_pins $clock_pin] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_${name}_clock_$index -net_name eco_${name}_clock_$index
  }
  puts [format "eco %s clock: %d buffers, %d on its %d capture registers, address slack %.3f ns, read slack %.3f ns" \
    $name $pad $capture_pads [dict size $captures] $address $read]
}

# ------------------------------------------------------------------------------
# Long nets
# ------------------------------------------------------------------------------

# A gate that ends up on a long route (round a macro row, 270 fF behind an
# sg13g2_o21ai_1 on f06) gets a buffer at its output where its slew passes
# 1.5 ns. With 2 ns, a flop on f07 kept 318 fF at 2.0 ns against a limit of
# 300 fF. On a failing path the bound is 0.4 ns, because the kit has only
# one size of most complex gates and repair cannot upsize them (f09b kept
# four such gates at 0.6 to 0.85 ns on the decoder loop).
set buffered 0
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] < 2} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [[$driver getInst] isDoNotTouch]} {
    continue
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set slew [get_property $pin slew_max]
  if {$slew < 0.4 || ($slew < 1.5 && [get_property $pin slack_max] > 0.0)} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  while {[$block findInst eco_long_$index] ne "NULL" || [$block findNet eco_long_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_long_$index -net_name eco_long_$index
  incr buffered
}
puts "eco long nets: $buffered buffered"

# ------------------------------------------------------------------------------
# Capacitance
# ------------------------------------------------------------------------------

# A driver still over its capacitance limit, an SRAM output included, gets a
# buffer at its pin, since repair_design does not rebuffer over extracted
# parasitics (EC's A_DOUT[16] kept 70 fF against 60 fF through both rounds
# of f10)
with_output_to_variable violators { report_check_types -max_capacitance -violators }
set loaded 0
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] isDoNotTouch]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  while {[$block findInst eco_load_$index] ne "NULL" || [$block findNet eco_load_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_load_$index -net_name eco_load_$index
  incr loaded
}
puts "eco capacitance: $loaded drivers buffered"

# SRAM outputs within 2 fF of their 64 fF limit get the same buffer. The
# sign-off extraction reads these wires slightly heavier than the flow's
# (EC's A_DOUT[47] at 64.22 fF in run c05, under the limit here).
set macro_load_limit 0.062
set margin_loaded 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set load 0.0
    foreach corner [dict keys $rc_scale] {
      set corner_load [sta::capacitance_sta_ui [sta::Net_capacitance [get_nets -of_objects $pin] [sta::find_scene $corner] max]]
      set load [expr {max($load, $corner_load)}]
    }
    if {$load <= $macro_load_limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    while {[$block findInst eco_load_$index] ne "NULL" || [$block findNet eco_load_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_load_$index -net_name eco_load_$index
    incr margin_loaded
  }
}
puts "eco capacitance: $margin_loaded SRAM outputs buffered within the margin"

# ------------------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------------------

# The repair of earlier stages left buffers that drive ten SRAM mask pins,
# over the Liberty limit of 8, and repair_design on the extraction does not
# split them (f09). The eastern half of the loads of such a net moves to a
# buffer of its own.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || [[$driver getInst] isDoNotTouch]
      || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set east [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set x [expr {[tcl::mathop::+ {*}[lmap load $east {lindex $load 0}]] / [llength $east]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $east {lindex $load 1}]] / [llength $east]}]
  set pins [lmap load $east {
    set iterm [lindex $load 2]
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  set index 0
  while {[$block findInst eco_fanout_$index] ne "NULL" || [$block findNet eco_fanout_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -load_pins $pins \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_fanout_$index -net_name eco_fanout_$index
  incr split
}
puts "eco fanout: $split nets split"

# ------------------------------------------------------------------------------
# SRAM input slew
# ------------------------------------------------------------------------------

# Single-size gates drive some SRAM mask pins over a long wire, and
# repair_design does not rebuffer over extracted parasitics: eight TB1 mask
# pins behind sg13g2_nand3b_1 gates read 0.634 ns on run d15 against the
# 0.595 ns that sign-off allows there. A driver of an SRAM input over
# 0.5 ns gets a buffer at its output for all its loads.
set macro_slew_limit 0.5
set slew_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] <= $macro_slew_limit} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && ![[$driver getInst] isDoNotTouch]
          && ![[[$driver getInst] getMaster] isBlock]} {
        dict set slew_drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] $driver
      }
    }
  }
}
set index 0
dict for {name driver} $slew_drivers {
  lassign [$driver getAvgXY] found x y
  while {[$block findInst eco_slew_$index] ne "NULL" || [$block findNet eco_slew_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -net [get_nets -of_objects [get_pins $name]] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_slew_$index -net_name eco_slew_$index
}
puts "eco SRAM input slew: [dict size $slew_drivers] drivers buffered"

# ------------------------------------------------------------------------------
# Late clock branches
# ------------------------------------------------------------------------------

# The tree stage delays leaves that its estimate finds early (clk_delay_*),
# and some of them come out latest in the extraction: on run c06 a gated
# output band branch behind clk_delay_158 reached 2.896 ns, while the
# decoder loop's leaves, which no ECO cell may delay, stayed at 2.280 ns,
# 0.616 ns of skew against the 0.6 ns of the clock budget. Where the skew
# exceeds 0.55 ns, a delay buffer whose sinks all lie in the latest 0.1 ns
# and would stay 0.3 ns after the earliest sink without it is taken out.
set skew_target 0.55e-9
set times [sink_times]
set earliest_sink [lindex $times 0 0]
set latest_sink   [lindex $times end 0]
set bypassed 0
if {$latest_sink - $earliest_sink > $skew_target} {
  set cones {}
  foreach entry $times {
    lassign $entry time pin
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      if {[string match clk_delay_* [$driver getName]]} {
        dict lappend cones [$driver getName] $time
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  dict for {name cone} $cones {
    set low  [tcl::mathfunc::min {*}$cone]
    set inst [$block findInst $name]
    if {$low < $latest_sink - 0.1e-9 || $low - 0.3e-9 < $earliest_sink} {
      continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getBTerms]] > 0} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr bypassed
  }
}
puts [format "eco late clock branches: %d delay buffers out, skew %.3f ns before" $bypassed \
  [expr {($latest_sink - $earliest_sink) * 1e9}]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 4 -sequence "sizeup,swap"
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------------------

# Cells that the repair left as they were are locked, so only new and
# resized cells move and only their nets lose their wires. Rerouting every
# net from a fresh global route instead ended in congestion on run f03
# (GRT-0116).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose

set changed [expr {[llength [$block getInsts]] - [llength $locked] / 2}]
puts "eco cells: $changed new or resized of [llength [$block getInsts]]"

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------

set unlocked {}
foreach inst [$block getInsts] {
  dict set unlocked [$inst getName] 1
}
foreach {inst status} $locked {
  dict unset unlocked [$inst getName]
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touched [expr {![dict exists $pins_before [$net getName]]
                     || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $unlocked [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco nets: $rerouted rerouted"

global_route -end_incremental -congestion_report_file $out/congestion.rpt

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

foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# The extractor's wire ordering drops a branch of a few spare tie nets in
# the router's order of their shapes (two nets on f09, rerouted to the same
# split on f09b). The same shapes with the wire paths in reverse order and
# the patches still last extract whole (f09c). Such a wire is encoded anew
# after detailed routing, which wrote it back in its own order on f09c.
set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
set reordered 0
foreach name $partial {
  set net  [[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]] getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths {}
  set path  {}
  set plain 1
  $decoder begin $wire
  while {[set opcode [lindex $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $opcode {
      PATH {
        if {$path ne ""} {
          lappend paths $path
        }
        set path [list [$decoder getLayer] [$decoder getWireType]]
      }
      POINT     { lappend path [list addPoint {*}[$decoder getPoint]] }
      POINT_EXT { lappend path [list addPoint {*}[$decoder getPoint_ext]] }
      TECH_VIA  { lappend path [list addTechVia [$decoder getTechVia]] }
      VIA       { lappend path [list addVia [$decoder getVia]] }
      RECT {
        set index [$decoder getJunctionId]
        lappend path [list addRect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      default   { set plain 0 }
    }
  }
  lappend paths $path
  if {!$plain} {
    puts "eco partial parasitics: [$net getName] has branches or rules and stays as routed"
    continue
  }
  set patches [lsearch -all -inline $paths "*addRect*"]
  set segments [lsearch -all -inline -not $paths "*addRect*"]
  set length [$wire length]
  $encoder begin $wire
  foreach path [concat [lreverse $segments] $patches] {
    $encoder newPath {*}[lrange $path 0 1]
    foreach item [lrange $path 2 end] {
      $encoder {*}$item
    }
  }
  $encoder end
  if {[$wire length] != $length} {
    error "wire of [$net getName] changed length from $length to [$wire length] entries"
  }
  incr reordered
}
puts "eco partial parasitics: $reordered wires written in reverse order"

# Written before the extraction, which rewrites the wires
write_db $out/$design.odb

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

dict for {layer ohms} [cut_resistances] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/$design.spef
foreach {corner scale} $rc_scale {
  exec sed -e "1,40s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $out/$design.spef > $out/$design.$corner.spef
  read_spef -corner $corner $out/$design.$corner.spef
}
report_state $out/timing.rpt
report_clock_insertion $out/clock.rpt
puts [exec head -4 $out/timing.rpt]
