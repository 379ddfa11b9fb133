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

# Flops keep their RTL encoding, count and names, which the rtl check pairs
# on. The keep attribute stops opt_merge from merging equal flops.
yosys setattr -set keep 1 t:$*dff* t:$*dlatch*

# Coarse passes of synth without fsm, run here because synth takes no -keepdc.
# opt_dff ignores keep and turns a flop without reset whose D is constant into
# that constant, and -keepdc makes it keep such flops (descriptor_head[1:0]).
yosys check
yosys opt_expr -keepdc
yosys opt_clean
yosys opt -nodffe -nosdff -keepdc
yosys opt -keepdc
yosys wreduce -keepdc
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt -keepdc
yosys memory -nomap
yosys opt_clean
yosys opt -purge -keepdc

# Parallel-prefix carries in place of ripple adders, and no generic ABC pass,
# so that the one ABC run below maps for delay against the real library
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v

# Fine passes of synth
yosys opt -fast -full -keepdc
yosys memory_map
yosys opt -full -keepdc
yosys techmap
yosys opt -fast -keepdc
yosys hierarchy -check
yosys check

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
