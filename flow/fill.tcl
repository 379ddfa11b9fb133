# ==============================================================================
# fill.tcl        Filler cells in the free sites
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads
set out $build/fill
file mkdir $out

read_db $build/eco/$design.odb

# Plain fillers only, since the kit's decap cells break M1.b beside routed
# Metal1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $out/$design.odb
