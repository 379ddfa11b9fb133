# ==============================================================================
# scan.tcl        Scan chain stitching by placement
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set out $build/scan
file mkdir $out

read_db $build/spares/$design.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set band  [expr {round($scan_band * $units)}]
set flop_masters [dict values $scan_twin]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $bterm connect $net
  }
  return [$bterm getNet]
}

# A flop whose output feeds one flop's data pin alone, or whose data pin is
# tied, may be a synchronizer's first stage, which must not end a chain
proc may_be_first_stage {inst} {
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getMTerm] getName]
    }
  }
  return [expr {$loads eq "D"}]
}

# ------------------------------------------------------------------------------
# Flops by domain, in a serpentine order
# ------------------------------------------------------------------------------

set domains {clk {} axil_clk {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flop_masters} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $domains $root]} {
    error "[$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $root [list $row $key $inst]
}

proc serpentine {entries} {
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Chain 0 holds axil_clk, chains 1 to 7 split clk evenly along the path
set chains [list [serpentine [dict get $domains axil_clk]]]
set core_flops [serpentine [dict get $domains clk]]
set parts [expr {$scan_chains - 1}]
set total [llength $core_flops]
for {set part 0} {$part < $parts} {incr part} {
  set first [expr {$part * $total / $parts}]
  set last  [expr {($part + 1) * $total / $parts - 1}]
  lappend chains [lrange $core_flops $first $last]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set enable [port_net scan_en]
set report [open $out/chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]

  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [may_be_first_stage [lindex $flops $end]]} {
    incr end -1
  }
  set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The port was tied low in RTL, through a buffer; it now takes the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net  [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  $port connect $previous

  puts $report [format "chain %d  %5d flops  %s ... %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts [exec cat $out/chains.rpt]

write_db $out/$design.odb
