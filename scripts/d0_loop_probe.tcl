# ==============================================================================
# d0_loop_probe.tcl        One buffer at DT1's address select
# ==============================================================================

source d0/flow/decoder_loop.tcl
set_thread_count $threads

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [setting DB $build/final/$design.odb]
set out      [setting OUT build/d0/loop_probe]
set side     [setting SIDE decoder]

if {$side ni {decoder host} || ![file exists $database]} {
  puts "ERROR: SIDE must be decoder or host, and DB '$database' must exist"
  exit 1
}

read_db $database
set block [ord::get_db_block]
load_timing

# ------------------------------------------------------------------------------
# Address select of DT1's bit 0
# ------------------------------------------------------------------------------

# The select is the first cell with more than one input behind the
# buffers that drive the address pin
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

set loop_macro dt1
set macro  [loop_macro_instance $block]
set select [driver_of [[$macro findITerm {A_ADDR[0]}] getNet]]
while {$select ne "" && [llength [signal_inputs $select]] == 1} {
  set select [driver_of [[lindex [signal_inputs $select] 0] getNet]]
}
if {$select eq ""} {
  puts "ERROR: no select found behind DT1's A_ADDR\[0\]"
  exit 1
}

set loop   [loop_cells $block {A_ADDR A_MEN A_REN}]
set chosen ""
foreach input [signal_inputs $select] {
  set driver [driver_of [$input getNet]]
  if {$driver eq ""} {
    continue
  }
  set on_loop [dict exists $loop [$driver getName]]
  if {($side eq "decoder") == $on_loop} {
    set chosen $input
    break
  }
}
if {$chosen eq ""} {
  puts "ERROR: [$select getName] has no input on the $side side"
  exit 1
}

# ------------------------------------------------------------------------------
# Probe buffer
# ------------------------------------------------------------------------------

set pin_name [$select getName]/[[$chosen getMTerm] getName]
set driver   [driver_of [$chosen getNet]]
lassign [$chosen getAvgXY] found x y
insert_buffer -net [get_nets -of_objects [get_pins $pin_name]] -buffer_cell sg13g2_buf_1 \
  -load_pins [get_pins $pin_name] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
  -buffer_name loop_probe_$side -net_name loop_probe_$side
puts "loop probe: buffer loop_probe_$side ahead of $pin_name ([[$select getMaster] getName]),\
  driven by [$driver getName] ([[$driver getMaster] getName]) on the $side side"

file mkdir $out/$side
write_db $out/$side/$design.odb
