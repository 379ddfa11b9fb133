# ==============================================================================
# rebuffer_chains.tcl        Removal of rebuffer chains left by repair
# ==============================================================================

# Setup repair can string dozens of single-load rebuffer cells in one spot on
# a side path and then fail on it (40 of them on the resizer's write register
# in B0's detailed placement of run f16, 60 in C0's first). A chain is a run
# of rebuffer cells in which each drives only the next.
if {![info exists chain_length]} {
  set chain_length 6
}

# Chains of at least the given length, each a list of instance names from
# the one that the chain's input net drives
proc find_rebuffer_chains {length} {
  set block [ord::get_db_block]
  set next  {}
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

  set chains {}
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
    if {[llength $chain] >= $length} {
      lappend chains $chain
    }
  }
  return $chains
}

# Placement: chains of at least chain_length cells go by remove_buffers,
# which keeps the netlist and the resizer's view of it together. Returns the
# number of cells removed.
proc remove_buffer_chains {} {
  global chain_length
  set chains [find_rebuffer_chains $chain_length]
  set names  [concat {*}$chains]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "rebuffer chains: [llength $chains] removed, [llength $names] buffers"
  return [llength $names]
}

# Routed database: chains of at least the given length are taken out by
# hand, their loads moved to the chain's input net, because remove_buffers
# inside an incremental global route stops on the merged nets (GRT-0703).
# Returns the number of cells removed.
proc remove_rebuffer_chains {length} {
  set block   [ord::get_db_block]
  set chains  [find_rebuffer_chains $length]
  set removed 0
  foreach chain $chains {
    set input  [[[$block findInst [lindex $chain 0]] findITerm A] getNet]
    set last   [$block findInst [lindex $chain end]]
    set output [[$last findITerm X] getNet]
    if {[llength [$output getBTerms]] > 0} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $last} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach name $chain {
      set inst [$block findInst $name]
      set net  [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "rebuffer chains: [llength $chains] removed, $removed buffers"
  return $removed
}
