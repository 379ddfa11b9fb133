# ==============================================================================
# pdn.tcl        Power grid on Metal1, Metal5 and TopMetal1
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set out $build/pdn
file mkdir $out

read_db $build/pins/$design.odb

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins, and TopMetal2 stays empty
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

lassign $strap_m5 m5_width m5_pitch m5_offset
lassign $strap_tm1 tm1_width tm1_pitch tm1_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing [expr {$row_height - $m5_width}] -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM connections
# ------------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4, periphery and array apart. The
# core's Metal5 straps cross both parts at their short pitch, so the macro grid
# only adds the vias. Straps of its own would cut the core's straps short.
set masters {}
foreach {name pattern master} $macros {
  lappend masters $master
}
define_pdn_grid -name sram -macro -cells [lsort -unique $masters] -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# Stop on a floating supply or an unconnected macro pin
check_power_grid -net VDD -error_file $out/VDD.rpt
check_power_grid -net VSS -error_file $out/VSS.rpt

write_db $out/$design.odb
