# ==============================================================================
# views.tcl        Hand-off views of a finished database
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set source_dir $::env(VIEW_DB)
set out        $::env(VIEW_OUT)
set corner     [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
file mkdir $out

read_db $source_dir/$design.odb

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

if {$corner eq ""} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $out/$design.v
  write_verilog -remove_cells $fillers -include_pwr_gnd $out/$design.pg.v
  exit
}

# ------------------------------------------------------------------------------
# Liberty of one corner
# ------------------------------------------------------------------------------

# With both corners in one session the fast view takes the slow corner's
# clock-to-output, so every corner gets its own session
set index [lsearch -exact $corners $corner]
if {$index < 0 || $index % 3} {
  error "unknown corner '$corner'"
}
lassign [lrange $corners $index [expr {$index + 2}]] corner cell_corner sram_corner

define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
set masters {}
foreach {macro pattern master} $macros {
  lappend masters $master
}
foreach master [lsort -unique $masters] {
  read_liberty -corner $corner [macro_view $master lib $sram_corner]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# As in the flow's extraction: cuts at the technology LEF's resistance, and
# the capacitance scaled for the corner
dict for {layer ohms} [cut_resistances] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/${design}_$corner.nominal.spef
exec sed -e "1,40s/^\\*C_UNIT .*/*C_UNIT [dict get $rc_scale $corner] PF/" \
  $out/${design}_$corner.nominal.spef > $out/${design}_$corner.spef
file delete $out/${design}_$corner.nominal.spef
read_spef -corner $corner $out/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The chip's own drivers are timed at the top. A driving cell left on the
# ports would be counted into every arc of the model, the clock's too, and
# set_drive doesn't override it, so the SDC is read with set_driving_cell
# turned into a no-op.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc constraints/sre_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$cell_corner -cell_name $design $out/${design}_$corner.lib
