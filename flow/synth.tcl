# ==============================================================================
# synth.tcl        Yosys synthesis to the IHP slow corner
# ==============================================================================

source flow/settings.tcl
set out      $build/synth
set cell_lib $platform_dir/lib/sg13g2_stdcell_[lindex $corners 1].lib
file mkdir $out

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

yosys read_liberty -lib $cell_lib
set masters {}
foreach {name pattern master} $macros {
  lappend masters $master
}
foreach master [lsort -unique $masters] {
  yosys read_liberty -lib [macro_view $master lib [lindex $corners 2]]
}

yosys read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
yosys hierarchy -check -top $design

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Register arrays become words before any memory pass can merge them, so
# that each flop keeps the RTL's element and bit name
yosys proc
yosys flatten
yosys memory_collect
yosys memory_map
yosys opt_clean

yosys synth -top $design -flatten -run :fine
yosys opt -purge
# Parallel-prefix carries in place of ripple adders, and no generic ABC pass,
# so that the one ABC run below maps for delay against the real library
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys synth -top $design -run fine:check -noabc

# Registers keep their RTL names, which equivalence matches on
yosys splitnets
yosys rename -wire t:*DFF*
yosys opt_clean -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

yosys dfflibmap -liberty $cell_lib {*}$dont_use_args
yosys opt
yosys setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 20.0"
close $constraints
yosys abc -D $abc_target_ps -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr

yosys splitnets
yosys opt_clean -purge
yosys hilomap -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf sg13g2_buf_1 A X
yosys check -assert -mapped

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

yosys tee -o $out/stat.txt stat -liberty $cell_lib
yosys write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
