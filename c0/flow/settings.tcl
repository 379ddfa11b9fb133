# ==============================================================================
# settings.tcl        Revision C0 settings over the shared flow settings
# ==============================================================================

source flow/settings.tcl

set build        [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/c0/flow"}]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# One tie cell serves up to the Liberty's default_max_fanout, where B0 gave
# every constant pin its own
set tie_fanout   8

# The loop from DT1's read through the decoder back to its own address held
# 0.041 ns in B0, behind single-size gates that repair could not size. The
# cone into these pins of DT1 is mapped without them.
set loop_macro   dt1
set loop_pins    {A_ADDR A_MEN A_REN A_WEN A_BM A_DIN}
set single_size  {
  sg13g2_a221oi_1 sg13g2_a22oi_1 sg13g2_mux4_1 sg13g2_nand3_1 sg13g2_nand3b_1
  sg13g2_nand4_1 sg13g2_o21ai_1 sg13g2_xnor2_1 sg13g2_xor2_1
}

# ------------------------------------------------------------------------------
# Decoder loop
# ------------------------------------------------------------------------------

# The loop macro, found by the pattern of its entry in the macro list
proc loop_macro_instance {block} {
  global loop_macro macros
  set pattern [lindex $macros [expr {[lsearch -exact $macros $loop_macro] + 1}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# The loop macro and the cells of the cone into the given pins of it, back to
# the registers that start it. The limit registers change only by table
# writes and stay out.
proc loop_cells {block pins} {
  set macro [loop_macro_instance $block]
  set nets {}
  foreach iterm [$macro getITerms] {
    set pin [regsub {\[.*} [[$iterm getMTerm] getName] ""]
    if {[$iterm isInputSignal] && $pin in $pins && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set cells [dict create [$macro getName] $macro]
  set seen {}
  while {[llength $nets] > 0} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $cells [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match *dfrbp* $master] || [string match *lgcp* $master]} {
        if {![string match *limit* [$inst getName]]} {
          dict set cells [$inst getName] $inst
        }
        continue
      }
      dict set cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cells
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The decoder's bit buffer, which both table addresses are cut from, is held
# in a band above DT1's address pins during global placement: rows, rows of
# gap left for the capture registers, and flop pitch in um
set shifter_rows   4
set shifter_gap    5
set shifter_pitch  20.0

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup repair can string dozens of single-load rebuffer cells in one spot on
# a side path and then fail on it (60 of them on the resizer's write register
# in the first detailed placement of C0). Chains of at least this many are
# taken out again before the next repair.
set chain_length 6

proc remove_buffer_chains {} {
  global chain_length
  set block [ord::get_db_block]
  set next {}
  set inner {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]] > 0} {
      continue
    }
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [string match rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        dict set next [$inst getName] [$load getName]
        dict set inner [$load getName] 1
      }
    }
  }
  set names {}
  set chains 0
  dict for {first successor} $next {
    if {[dict exists $inner $first]} {
      continue
    }
    set chain [list $first]
    set name $first
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $chain_length} {
      lappend names {*}$chain
      incr chains
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "rebuffer chains: $chains removed, [llength $names] buffers"
  return [llength $names]
}
