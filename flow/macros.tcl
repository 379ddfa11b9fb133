# ==============================================================================
# macros.tcl        SRAM placement, halos and row cutting
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set out $build/macros
file mkdir $out

read_db $build/floorplan/$design.odb

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]
set width  [expr {double([$core dx]) / $units}]
set height [expr {double([$core dy]) / $units}]

# ------------------------------------------------------------------------------
# Find the macros
# ------------------------------------------------------------------------------

set found {}
set sizes {}
foreach {name pattern master} $macros {
  set hits {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend hits $inst
    }
  }
  if {[llength $hits] != 1} {
    error "$name: [llength $hits] instances of $master match $pattern"
  }
  set inst [lindex $hits 0]
  dict set found $name $inst
  dict set sizes $name [list [expr {double([[$inst getMaster] getWidth]) / $units}] \
                             [expr {double([[$inst getMaster] getHeight]) / $units}]]
}

# ------------------------------------------------------------------------------
# Place
# ------------------------------------------------------------------------------

set boxes {}
foreach {name x y orient} [macro_places $width $height $sizes] {
  lassign [dict get $sizes $name] w h
  if {$x < 0 || $y < 0 || $x + $w > $width + 1e-3 || $y + $h > $height + 1e-3} {
    error "$name does not fit the core at $x $y"
  }
  foreach {other box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 + 2 * $halo && $x + $w > $x0 - 2 * $halo && $y < $y1 + 2 * $halo && $y + $h > $y0 - 2 * $halo} {
      error "halos of $name and $other overlap"
    }
  }
  dict set boxes $name [list $x $y [expr {$x + $w}] [expr {$y + $h}]]

  set inst [dict get $found $name]
  $inst setOrient $orient
  $inst setLocation [expr {round(($core_x + $x) * $units)}] [expr {round(($core_y + $y) * $units)}]
  $inst setPlacementStatus FIRM
}

# Both clock trunks run up the passage between DT0 and TB1a
set passage [expr {[lindex [dict get $boxes tb1a] 0] - [lindex [dict get $boxes dt0] 2]}]
if {$passage < $passage_min} {
  error "passage between DT0 and TB1a is $passage um"
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

foreach name [dict keys $found] {
  set inst [dict get $found $name]
  set bbox [$inst getBBox]
  set grow [expr {round($halo * $units)}]
  odb::dbBlockage_create $block \
    [expr {[$bbox xMin] - $grow}] [expr {[$bbox yMin] - $grow}] \
    [expr {[$bbox xMax] + $grow}] [expr {[$bbox yMax] + $grow}] $inst
}

cut_rows -halo_width_x $halo -halo_width_y $halo

puts [format "passage %.1f um, bank channel %.1f um" $passage \
  [expr {[lindex [dict get $boxes tb0a] 1] - [lindex [dict get $boxes tb1a] 3]}]]
write_db $out/$design.odb
