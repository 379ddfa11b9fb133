# ==============================================================================
# spares.tcl        Spare cell groups for metal-only changes
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set out $build/spares
file mkdir $out

read_db $build/global_place/$design.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set tile   [expr {round($spare_tile * $units)}]
set flop_masters [dict values $scan_twin]

# ------------------------------------------------------------------------------
# Tiles with rows
# ------------------------------------------------------------------------------

# Every tile with a tenth of its area in rows gets a group, so that a tile
# that first gets a cell from the tree or from repair has one too.
set tiles {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set column [expr {([$box xMin] - [$core xMin]) / $tile}]} {$column * $tile + [$core xMin] < [$box xMax]} {incr column} {
    set tile_x [expr {[$core xMin] + $column * $tile}]
    set x0 [expr {max([$box xMin], $tile_x)}]
    set x1 [expr {min([$box xMax], $tile_x + $tile)}]
    if {$x1 <= $x0} {
      continue
    }
    set key [list $column [expr {([$box yMin] - [$core yMin]) / $tile}]]
    set length [expr {$x1 - $x0}]
    if {[dict exists $tiles $key]} {
      lassign [dict get $tiles $key] area sum_x sum_y widest
    } else {
      lassign {0 0 0 0} area sum_x sum_y widest
    }
    set weight [expr {double($length) * [$box dy]}]
    dict set tiles $key [list [expr {$area + $weight}] [expr {$sum_x + $weight * ($x0 + $x1) / 2}] \
      [expr {$sum_y + $weight * ([$box yMin] + [$box yMax]) / 2}] [expr {max($widest, $length)}]]
  }
}

set cells {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
  if {[dict exists $cells $key]} {
    lassign [dict get $cells $key] sum_x sum_y count
  } else {
    lassign {0 0 0} sum_x sum_y count
  }
  dict set cells $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  if {[$master getName] in $flop_masters} {
    lappend flops [list $x $y [clock_root $inst]]
  }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# A group sits at the centre of the cells of its tile. Its flop takes the
# clock of the nearest register, which puts axil_clk beside the register file.
set site_dbu [expr {round($site_width * $units)}]
set row_dbu  [expr {round($row_height * $units)}]
set margin   [expr {round(20.0 * $units)}]
set groups 0
set untouched {}
set report [open $out/spares.rpt w]
set tile_area [expr {double($tile) * $tile}]
set cell_width 0
foreach {kind master number} $spare_group {
  set cell_width [expr {max($cell_width, [[$db findMaster $master] getWidth])}]
}
set spares {}
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $tiles]]] {
  lassign $key column row
  lassign [dict get $tiles $key] area row_x row_y widest
  # A tile with less row area, or with rows narrower than the group's flop,
  # holds only slivers beside a macro halo, so it is kept free of cells
  # instead. Tile 21,1 beside OB0 took five cells and no group in run f05,
  # and in run f09 its 14.9 um strip pushed the flop into the next tile.
  if {$area < 0.1 * $tile_area || $widest < $cell_width} {
    set west  [expr {[$core xMin] + $column * $tile}]
    set south [expr {[$core yMin] + $row * $tile}]
    odb::dbBlockage_create $block $west $south \
      [expr {min($west + $tile, [$core xMax])}] [expr {min($south + $tile, [$core yMax])}]
    puts $report [format "%-16s blocked, %.0f um2 of rows" spare_${column}_$row [expr {$area / $units / $units}]]
    continue
  }
  # At the centre of the tile's cells, or of its rows where it has none
  if {[dict exists $cells $key]} {
    lassign [dict get $cells $key] sum_x sum_y count
  } else {
    lassign [list $row_x $row_y $area] sum_x sum_y count
  }
  # Seeded at least 20 um inside the tile, since legalizing spreads a group
  # over several rows and sites
  set low_x  [expr {[$core xMin] + $column * $tile + $margin}]
  set low_y  [expr {[$core yMin] + $row * $tile + $margin}]
  set x [expr {round(min(max($sum_x / $count, $low_x), $low_x + $tile - 2 * $margin))}]
  set y [expr {round(min(max($sum_y / $count, $low_y), $low_y + $tile - 2 * $margin))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]

  set clock ""
  set best 0
  foreach flop $flops {
    lassign $flop fx fy root
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$clock eq "" || $distance < $best} {
      set clock $root
      set best $distance
    }
  }

  set prefix spare_${column}_$row
  set low  [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set members {}
  foreach {kind master number} $spare_group {
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
          if {$pin eq "L_LO"} {
            $iterm connect $low
          } elseif {$pin eq "L_HI"} {
            $iterm connect $high
          }
        } elseif {$pin eq "CLK"} {
          $iterm connect [[$block findBTerm $clock] getNet]
        } elseif {$pin eq "RESET_B"} {
          $iterm connect $high
        } elseif {$pin ni {SCD SCE}} {
          $iterm connect $low
        }
      }
      if {$kind ne "flop"} {
        lappend untouched $inst
      }
      lappend spares [list $inst $column $row]
      lappend members [list [[$inst getMaster] getWidth] $inst]
    }
  }

  # A tile whose rows are cut, by the core's edge or a macro's halo, to less
  # than twice the seed margin leaves legalization too little room to keep a
  # group inside it. Its cells are packed from the east end inward into the
  # rows nearest the seed and held FIRM, so that the rest is legalized around
  # them. Unpacked, the flop of tile 25,2 (a 19.5 um strip at the east edge)
  # went to tile 24,2 in runs d08 and c10, and that of tile 21,1 (20.6 um
  # beside OB0) to tile 21,2 in run f20.
  set west  [expr {[$core xMin] + $column * $tile}]
  set east  [expr {min($west + $tile, [$core xMax])}]
  set south [expr {[$core yMin] + $row * $tile}]
  set north [expr {min($south + $tile, [$core yMax])}]
  if {$widest < 2 * $margin} {
    set candidates {}
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] >= $south && [$box yMax] <= $north && [$box xMax] > $west && [$box xMin] < $east} {
        lappend candidates [list [expr {abs([$box yMin] - $y)}] $candidate]
      }
    }
    set queue [lsort -integer -decreasing -index 0 $members]
    foreach entry [lsort -integer -index 0 $candidates] {
      set candidate [lindex $entry 1]
      set box    [$candidate getBBox]
      set start  [expr {max([$box xMin], $west)}]
      set cursor [expr {min([$box xMax], $east)}]
      set waiting {}
      foreach member $queue {
        lassign $member width inst
        set place_x [expr {[$box xMin] + (($cursor - $width - [$box xMin]) / $site_dbu) * $site_dbu}]
        if {$place_x >= $start} {
          $inst setOrient [$candidate getOrient]
          $inst setLocation $place_x [$box yMin]
          $inst setPlacementStatus FIRM
          set cursor $place_x
        } else {
          lappend waiting $member
        }
      }
      set queue $waiting
      if {$queue eq {}} {
        break
      }
    }
    if {$queue ne {}} {
      error "spare group $prefix does not fit its tile"
    }
    puts "spare group $prefix packed at the core's edge"
  }
  puts $report [format "%-16s %5d cells  %s" $prefix [expr {[dict exists $cells $key] ? $count : 0}] $clock]
  incr groups
}
close $report
puts "spare groups: $groups"

# Supplies first, since global_connect skips dont_touch cells. The flops stay
# free, because the tree builder stops at a dont_touch sink.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Legalize and fix
# ------------------------------------------------------------------------------

# The groups are legalized once with the rest and then held FIRM, so that
# later legalizations build around them and no group leaves its tile
detailed_placement
set strays 0
foreach spare $spares {
  lassign $spare inst column row
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
  if {$centre_x / $tile != $column || $centre_y / $tile != $row} {
    puts "spare [$inst getName] left its tile $column,$row"
    incr strays
  }
  $inst setPlacementStatus FIRM
}
puts "spare cells outside their tile: $strays"
if {$strays > 0} {
  error "$strays spare cells were legalized outside their tile"
}

write_db $out/$design.odb
