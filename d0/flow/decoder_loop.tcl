# ==============================================================================
# decoder_loop.tcl        Table loops ended at the address selects
# ==============================================================================

source d0/flow/settings.tcl

# ------------------------------------------------------------------------------
# Decoder loop
# ------------------------------------------------------------------------------

# The host's table-write registers drive the other input of each table's
# address select (host_active, host_table_address and the host read and
# write strobes). They and every cell that only they drive stay off the
# loop, so that the ECO stage repairs the hold of the host's write path.
set host_registers host_*

rename loop_cells select_cone_cells
proc loop_cells {block pins} {
  global host_registers
  set cone [select_cone_cells $block $pins]

  # Host registers of the cone
  set host {}
  set work {}
  dict for {name inst} $cone {
    if {[string match $host_registers $name] && [is_loop_register $inst]} {
      dict set host $name $inst
      lappend work $inst
    }
  }

  # Cells of the cone whose every driven input comes from the host side
  while {[llength $work] > 0} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        set name [$cell getName]
        if {![$load isInputSignal] || ![dict exists $cone $name] || [dict exists $host $name]
            || [[$cell getMaster] isBlock] || [is_loop_register $cell]} {
          continue
        }
        if {[host_driven $cell $host]} {
          dict set host $name $cell
          lappend work $cell
        }
      }
    }
  }
  return [dict filter $cone script {name inst} {expr {![dict exists $host $name]}}]
}

proc is_loop_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *dfrbp* $master] || [string match *lgcp* $master]}]
}

# A cell is on the host side when every input that has a driver other than
# a tie cell is driven from the host side
proc host_driven {inst host} {
  set found 0
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$input getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        continue
      }
      if {![dict exists $host [$driver getName]]} {
        return 0
      }
      set found 1
    }
  }
  return $found
}
