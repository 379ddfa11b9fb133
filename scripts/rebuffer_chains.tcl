# ==============================================================================
# rebuffer_chains.tcl        Removal of rebuffer chains left by repair
# ==============================================================================

# A chain is a run of rebuffer cells in which each drives only the next.
# Chains of at least the given length are taken out, their loads moved to
# the chain's input net, and the number of cells removed is returned.
proc remove_rebuffer_chains {length} {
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

  # The cells go by hand, because remove_buffers inside an incremental
  # global route stops on the merged nets (GRT-0703)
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
