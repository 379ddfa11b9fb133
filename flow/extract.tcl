# ==============================================================================
# extract.tcl        Parasitics of the routed block for the ECO stage
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set out $build/extract
file mkdir $out

read_db $build/antenna/$design.odb

# Nets named like an instance (the tree's delay buffers) lose their
# parasitics in a SPEF reader, so they get a suffix
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# The database is written before the extraction, which rewrites the wires
# in a form that the detailed router then refuses (DRT-1010, run e01)
write_db $out/$design.odb

# Cuts at the technology LEF's resistance
dict for {layer ohms} [cut_resistances] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/$design.spef

# One file a corner, with the capacitance scaled as the estimates are
foreach {corner scale} $rc_scale {
  exec sed -e "1,40s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $out/$design.spef > $out/$design.$corner.spef
}
