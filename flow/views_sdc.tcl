# ==============================================================================
# views_sdc.tcl        Stand-alone SDC of a finished database
# ==============================================================================

source flow/settings.tcl
source scripts/timing_rows.tcl
set_thread_count $threads
set source_dir $::env(VIEW_DB)
set out        $::env(VIEW_OUT)
set mode       $::env(VIEW_MODE)

# ------------------------------------------------------------------------------
# Both corners with the views' parasitics
# ------------------------------------------------------------------------------

set names {}
foreach {corner cell_corner sram_corner} $corners {
  lappend names $corner
}
define_corners {*}$names
set masters {}
foreach {macro pattern master} $macros {
  lappend masters $master
}
foreach {corner cell_corner sram_corner} $corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
  foreach master [lsort -unique $masters] {
    read_liberty -corner $corner [macro_view $master lib $sram_corner]
  }
}
read_db $source_dir/$design.odb
foreach corner $names {
  read_spef -corner $corner $out/${design}_$corner.spef
}

# ------------------------------------------------------------------------------
# Block constraints
# ------------------------------------------------------------------------------

# With both corners loaded, the clock-arrival procedure picks for each clock
# the register nearest the mean arrival at both corners
set ::clock_tree_built 1
set constraints constraints/${design}_$mode.sdc
read_sdc $constraints

set references {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  if {[dict exists $references $clock]} {
    error "two reference registers for $clock"
  }
  dict set references $clock $pin
}

set figures [open $out/${design}_${mode}_slack.tsv w]
foreach row [slack_rows $names] {
  puts $figures [join [concat slack $row] \t]
}
foreach row [unchecked_rows] {
  puts $figures [join [concat unchecked $row] \t]
}
close $figures

# ------------------------------------------------------------------------------
# Stand-alone copy
# ------------------------------------------------------------------------------

# The procedure's words become plain SDC. The line that sources it becomes
# the propagation that it applies once the tree is built.
set input [open $constraints]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input

set words {}
set text {}
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    lappend text "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    if {![dict exists $references $clock]} {
      error "no reference register for $clock"
    }
    set reference ${clock}_reference
    dict set words $variable "-clock $clock -reference_pin \$$reference"
    lappend text "set $reference \[get_pins {[dict get $references $clock]}\]"
    continue
  }
  dict for {variable value} $words {
    set line [string map [list "{*}\$$variable" $value] $line]
  }
  lappend text $line
}

set banner [lsearch -regexp $text {^# [^= ]+\.sdc\s}]
set text [linsert $text [expr {$banner + 2}] "" \
  "# Written by flow/views_sdc.tcl from $constraints and the final database" \
  "# of this revision, for timing the block without the flow"]
set text [join $text "\n"]

foreach pattern {{\{\*\}} {\msource\M} {at_mean_arrival} {mean_clock_arrival} {(^|[^\w.])/[A-Za-z]}} {
  if {[regexp -line -- $pattern $text match]} {
    error "stand-alone SDC still holds '$match'"
  }
}

set output [open $out/${design}_$mode.sdc w]
puts $output $text
close $output
