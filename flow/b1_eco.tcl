# ==============================================================================
# b1_eco.tcl        Revision B1 in metal from B0 spare cells
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set start [expr {[info exists ::env(B0_FINAL)] ? $::env(B0_FINAL) : "$build/final/$design.odb"}]
set out   [expr {[info exists ::env(B1_BUILD)] ? $::env(B1_BUILD) : "build/b1"}]/final
file mkdir $out

read_db $start
set block [ord::get_db_block]

# Edits are made inside an incremental global route, which reroutes only
# the nets whose wires are removed below
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

# Every edit goes through these, so that the touched nets are known for
# routing and the used spare cells for the record
set touched {}
set released {}
set used {}

proc stop {message} {
  puts "b1_eco: $message"
  exit 1
}

# The database keeps a bus bit's brackets escaped
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    stop "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    stop "no instance $name"
  }
  return $inst
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc release {inst} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set ::released [$inst getName] 1
  }
}

proc attach {inst pin net {change ""}} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "[$inst getName] has no pin $pin"
  }
  release $inst
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
  if {$change ne ""} {
    dict set ::used $change [$inst getName] [[$inst getMaster] getName]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# A net left without pins is removed
proc drop_if_empty {net} {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# A net that drives nothing is removed, and its driver left open
proc drop_if_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    attach [$iterm getInst] [[$iterm getMTerm] getName] NULL
  }
  drop_if_empty $net
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets that carry the same value as net: its own and those behind buffers
proc copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set next [pin_net [$iterm getInst] X]
        if {$next ne "NULL" && $next ni $found} {
          lappend found $next
        }
      }
    }
  }
  return $found
}

# Net ahead of any buffers that drive net
proc origin {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [$iterm getInst] A]
  }
  return $net
}

# The copy of a signal with a pin nearest to a place, and that pin's place
proc nearest_copy {net place} {
  set best ""
  foreach copy [copies $net] {
    foreach iterm [$copy getITerms] {
      set pin_place [centre [$iterm getInst]]
      set gap [distance $pin_place $place]
      if {$best eq "" || $gap < [lindex $best 2]} {
        set best [list $copy $pin_place $gap]
      }
    }
  }
  return [lrange $best 0 1]
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# Kind and index of each cell, the flop's clock and place, and whether every
# cell still has its inputs on the group's ties
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_([a-z]+[0-9]?)(\d+)$} [$inst getName] -> prefix kind index]} {
    continue
  }
  dict set groups $prefix cells $kind$index $inst
  if {$kind eq "flop"} {
    dict set groups $prefix clock [clock_root $inst]
    dict set groups $prefix place [centre $inst]
  }
}

proc spare {prefix cell} {
  return [dict get $::groups $prefix cells $cell]
}

proc unused {prefix} {
  dict for {cell inst} [dict get $::groups $prefix cells] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $pin in {CLK SCD SCE}} {
        continue
      }
      if {$net eq "NULL" || ![string match ${prefix}_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Unused groups by distance from a place, optionally only those on a clock
proc nearest_groups {place {clock ""}} {
  set ranked {}
  dict for {prefix group} $::groups {
    if {![dict exists $group place] || ($clock ne "" && [dict get $group clock] ne $clock) || ![unused $prefix]} {
      continue
    }
    lappend ranked [list $prefix [distance [dict get $group place] $place]]
  }
  return [lmap entry [lsort -integer -index 1 $ranked] {lindex $entry 0}]
}

# A long tap is relayed through an even number of spare inverters at most
# relay_span apart. Without them the new branch of the saturation input, at
# about 600 um, broke the antenna rule at its gate (ratio 452 against 200).
set relay_span 170.0

proc free_inverter {place} {
  set ranked {}
  dict for {prefix group} $::groups {
    if {[dict exists $group place]} {
      lappend ranked [list $prefix [distance [dict get $group place] $place]]
    }
  }
  foreach entry [lsort -integer -index 1 $ranked] {
    set prefix [lindex $entry 0]
    foreach cell {inv0 inv1} {
      set inst [spare $prefix $cell]
      if {[[pin_net $inst A] getName] eq "${prefix}_low" && [pin_net $inst Y] eq "NULL"} {
        return $inst
      }
    }
  }
  stop "no free spare inverter"
}

proc relay {net from to name change} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set count [expr {int(ceil([distance $from $to] / ($::relay_span * $units))) - 1}]
  if {$count <= 0} {
    return $net
  }
  incr count [expr {$count % 2}]
  lassign $from from_x from_y
  lassign $to to_x to_y
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set inverter [free_inverter [list [expr {round($from_x + ($to_x - $from_x) * $share)}] \
                                      [expr {round($from_y + ($to_y - $from_y) * $share)}]]]
    set next [new_net ${name}_$index]
    attach $inverter A $net $change
    attach $inverter Y $next $change
    set net $next
  }
  return $net
}

puts "spare groups: [dict size $groups]"

# ------------------------------------------------------------------------------
# Change 1: rounding bit
# ------------------------------------------------------------------------------

# The rounding bit's loads move from the kept tie-low cell to the nearest
# spare tie-high cell. That cell's own net, which holds the group's flop out
# of reset, joins the rounding bit, so every pin on it stays high.
lassign $tie_low tie_low_master tie_low_pin
lassign $tie_high tie_high_master tie_high_pin
set round_tie [find_inst u_round_bit.u_cell]
set round_net [pin_net $round_tie $tie_low_pin]
if {[[$round_tie getMaster] getName] ne $tie_low_master || $round_net eq "NULL"} {
  stop "u_round_bit.u_cell is not a connected $tie_low_master"
}

set round_group [lindex [nearest_groups [centre $round_tie]] 0]
set round_high  [spare $round_group tiehi0]
set high_net    [pin_net $round_high $tie_high_pin]
attach $round_tie $tie_low_pin NULL
foreach iterm [$high_net getITerms] {
  attach [$iterm getInst] [[$iterm getMTerm] getName] $round_net
}
dict set used round [$round_high getName] [[$round_high getMaster] getName]
drop_if_empty $high_net
puts "round: [$round_net getName] from [$round_high getName]"

# ------------------------------------------------------------------------------
# Change 2: saturation flag and mask bit
# ------------------------------------------------------------------------------

# Taps in the register file. The mask bits load through a mux whose select
# is the mask write strobe, and each error bit is cleared through a NAND of
# its write data bit and the error write strobe.
proc mux_of {net} {
  set iterm [driver $net]
  if {$iterm eq "NULL" || ![string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    stop "[$net getName] is not driven by a mux2"
  }
  return [$iterm getInst]
}

set flag_hook   [find_inst u_regfile.u_saturate_flag.u_cell]
set enable_hook [find_inst u_regfile.u_saturate_enable.u_cell]
set flag_net    [pin_net $flag_hook $tie_low_pin]
set enable_net  [pin_net $enable_hook $tie_low_pin]
set data_bit    [find_net {u_regfile.w_data[0]}]
set mask_bit    [find_net {u_regfile.irq_mask[0]}]
set error_bit   [find_net {u_regfile.error_flags[0]}]

set mask_mux    [mux_of [find_net {u_regfile.irq_mask_next[0]}]]
set mask_strobe [pin_net $mask_mux S]
set hold_pin    ""
foreach pin {A0 A1} {
  set input [origin [pin_net $mask_mux $pin]]
  if {$input eq $mask_bit} {
    set hold_pin $pin
  } elseif {$input ne $data_bit} {
    stop "mask mux [$mask_mux getName] $pin reads [$input getName]"
  }
}
if {$hold_pin eq ""} {
  stop "mask mux [$mask_mux getName] does not hold u_regfile.irq_mask\[0\]"
}
set load_pin [expr {$hold_pin eq "A0" ? "A1" : "A0"}]

set clear_strobe ""
set error_gate [[driver [find_net {u_regfile.error_next[0]}]] getInst]
foreach iterm [$error_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set gate [driver [$iterm getNet]]
  if {$gate eq "NULL" || ![string match sg13g2_nand2_* [[[$gate getInst] getMaster] getName]]} {
    continue
  }
  set inputs [list [pin_net [$gate getInst] A] [pin_net [$gate getInst] B]]
  foreach input $inputs other [lreverse $inputs] {
    if {[origin $input] eq $data_bit} {
      set clear_strobe $other
    }
  }
}
if {$clear_strobe eq ""} {
  stop "no NAND of u_regfile.w_data\[0\] ahead of u_regfile.error_next\[0\]"
}

# The two spare groups on axil_clk nearest to the hooks give the cells
set hooks     [centre $flag_hook]
lassign [nearest_groups $hooks axil_clk] flag_group enable_group
if {$enable_group eq ""} {
  stop "fewer than two free spare groups on axil_clk"
}
set flag_place   [dict get $groups $flag_group place]

# The reset is that of the other error bits, taken from the nearest copy
# with room for two more loads, since the Liberty fanout limit is 8. The
# copy beside the register file had 8 already on run f03.
set reset_net ""
foreach copy [copies [origin [pin_net [[driver $error_bit] getInst] RESET_B]]] {
  set source [driver $copy]
  if {$source eq "NULL" || [llength [$copy getITerms]] - 1 > 6} {
    continue
  }
  set gap [distance [centre [$source getInst]] $flag_place]
  if {$reset_net eq "" || $gap < $reset_gap} {
    set reset_net $copy
    set reset_gap $gap
  }
}
if {$reset_net eq ""} {
  stop "no copy of the register file reset with fewer than 7 loads"
}
set saturated    [find_net u_transform.u_resizer.saturated_net]
if {[driver $saturated] eq "NULL"} {
  stop "u_transform.u_resizer.saturated_net has no driver"
}

# Write data bit 8 and the saturation input come from other parts of the
# block, so both are relayed to the flag group
set data_net  [relay {*}[nearest_copy [find_net {u_regfile.w_data[8]}] $flag_place] $flag_place b1_saturate_data saturate]
set saturated [relay $saturated [centre [[driver $saturated] getInst]] $flag_place b1_saturate_set saturate]

# Flag: next = saturated | (flag & ~(clear & data[8])), as a mux that
# passes 1 while the flag holds and the saturation input otherwise
set flag_flop   [spare $flag_group flop0]
set clear_n     [new_net b1_saturate_clear_n]
set keep_n      [new_net b1_saturate_keep_n]
set flag_next   [new_net b1_saturate_flag_next]
set group_high  [pin_net [spare $flag_group tiehi0] $tie_high_pin]

attach [spare $flag_group nand20] A $clear_strobe saturate
attach [spare $flag_group nand20] B $data_net saturate
attach [spare $flag_group nand20] Y $clear_n saturate
attach [spare $flag_group nand21] A [pin_net $flag_flop Q] saturate
attach [spare $flag_group nand21] B $clear_n saturate
attach [spare $flag_group nand21] Y $keep_n saturate
attach [spare $flag_group mux20]  S $keep_n saturate
attach [spare $flag_group mux20]  A0 $group_high saturate
attach [spare $flag_group mux20]  A1 $saturated saturate
attach [spare $flag_group mux20]  X $flag_next saturate
attach $flag_flop D $flag_next saturate
attach $flag_flop RESET_B $reset_net saturate
dict set used saturate [[spare $flag_group tiehi0] getName] $tie_high_master

# Mask bit: the same mux as the other mask bits
set enable_flop [spare $enable_group flop0]
set enable_next [new_net b1_saturate_enable_next]
attach [spare $enable_group mux20] S $mask_strobe saturate
attach [spare $enable_group mux20] $hold_pin [pin_net $enable_flop Q] saturate
attach [spare $enable_group mux20] $load_pin $data_net saturate
attach [spare $enable_group mux20] X $enable_next saturate
attach $enable_flop D $enable_next saturate
attach $enable_flop RESET_B $reset_net saturate
drop_if_unread [pin_net [spare $enable_group tiehi0] $tie_high_pin]

# The flops' outputs take over the hook nets and keep their chain loads.
# The hook's name moves to the flop's own net, which may end at a scan port.
foreach {hook hook_net flop} [list $flag_hook $flag_net $flag_flop $enable_hook $enable_net $enable_flop] {
  set name [$hook_net getName]
  set scan_net [pin_net $flop Q]
  attach $hook $tie_low_pin NULL
  foreach iterm [$hook_net getITerms] {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $scan_net
  }
  drop_if_empty $hook_net
  dict unset touched [$scan_net getName]
  $scan_net rename $name
  touch $scan_net
}

# Spare cells are untouchable again
foreach name [dict keys $released] {
  [$block findInst $name] setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set record [open $out/b1_eco.rpt w]
puts $record "start           $start"
puts $record "rounding group  $round_group"
puts $record "flag group      $flag_group"
puts $record "enable group    $enable_group"
puts $record "mask strobe     [$mask_strobe getName] (mux [$mask_mux getName], hold on $hold_pin)"
puts $record "clear strobe    [$clear_strobe getName]"
puts $record "write data 8    [$data_net getName]"
puts $record "reset           [$reset_net getName]"
puts $record ""
foreach change {round saturate} {
  set cells [dict get $used $change]
  puts $record [format "%-10s %2d cells  %s" $change [dict size $cells] \
    [join [lmap {name master} $cells {string cat $name " (" $master ")"}] ", "]]
}
close $record
puts [exec cat $out/b1_eco.rpt]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set rerouted [lsort [dict keys $touched]]
foreach name $rerouted {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
puts "rerouted nets: [llength $rerouted]"

detailed_route \
  -droute_end_iter      64 \
  -output_drc           $out/drc.rpt \
  -verbose              1
set markers [expr {[file exists $out/drc.rpt] ? [llength [regexp -all -inline -line {^violation type} [exec cat $out/drc.rpt]]] : 0}]
puts "router violations $markers"

# Diodes would be new cells, so an antenna violation on a rerouted net is
# reported and left for a change of layers by hand
set antenna_nets {}
foreach name $rerouted {
  if {[check_antennas -net $name] > 0} {
    lappend antenna_nets $name
  }
}
check_antennas -report_file $out/antenna.rpt

# ------------------------------------------------------------------------------
# Database, netlist and GDS
# ------------------------------------------------------------------------------

set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}

write_db      $out/$design.odb
write_def     $out/$design.def
write_verilog -remove_cells $fillers $out/$design.v

set masters {}
foreach {name pattern master} $macros {
  lappend masters $master
}
set lefs  [list $tech_lef $cell_lef]
set cells [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master [lsort -unique $masters] {
  lappend lefs  [macro_view $master lef]
  lappend cells [macro_view $master gds]
}

exec klayout -zz \
  -rd def=$out/$design.def \
  -rd gds=$out/$design.gds \
  -rd top=$design \
  -rd lyt=$platform_dir/sg13g2.lyt \
  -rd lefs=[join $lefs " "] \
  -rd cells=[join $cells " "] \
  -r scripts/def_to_gds.py >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set record [open $out/b1_eco.rpt a]
puts $record ""
puts $record "rerouted nets   [llength $rerouted]"
puts $record "router markers  $markers"
puts $record "antenna nets    [expr {[llength $antenna_nets] ? [join $antenna_nets " "] : "none of the rerouted nets"}]"
close $record

load_timing
set ::clock_tree_built 1
read_sdc constraints/sre_func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/final.spef
foreach {corner cell_corner sram_corner} $corners {
  read_spef -corner $corner $out/final.spef
}

set flops [list [$flag_flop getName] [$enable_flop getName]]
report_worst_slack -max -digits 3 > $out/timing.rpt
report_worst_slack -min -digits 3 >> $out/timing.rpt
foreach flop $flops {
  report_checks -path_delay max -corner slow -to [get_pins $flop/D] -digits 3 >> $out/timing.rpt
  report_checks -path_delay min -corner fast -to [get_pins $flop/D] -digits 3 >> $out/timing.rpt
}
report_checks -path_delay max -corner slow -through [get_nets u_regfile.saturate_flag] -digits 3 >> $out/timing.rpt
report_checks -path_delay max -corner slow -through [get_pins ${flag_group}_mux20/A1] -digits 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.rpt
puts [exec head -2 $out/timing.rpt]
