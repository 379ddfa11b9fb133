# ==============================================================================
# timing_rows.tcl        Worst slack by path group, unchecked endpoints
# ==============================================================================

proc clock_label {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# One row per corner, check, path group and clock: the worst slack and the
# number of endpoints. Paths from inputs are grouped by the clock that
# launches them, paths to outputs and all paths by the clock that captures
# them.
proc slack_rows {corners} {
  set rows {}
  foreach corner $corners {
    foreach check {setup hold} {
      set side [expr {$check eq "setup" ? "max" : "min"}]
      foreach direction {input output all} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -from [all_inputs] -path_delay $side -corner $corner \
                       -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        } elseif {$direction eq "output"} {
          set paths [find_timing_paths -to [all_outputs] -path_delay $side -corner $corner \
                       -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        } else {
          set paths [find_timing_paths -path_delay $side -corner $corner \
                       -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        }
        set worst [dict create]
        set count [dict create]
        foreach path $paths {
          set property [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
          set clock [clock_label [get_property $path $property]]
          set slack [get_property $path slack]
          if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
          }
          dict incr count $clock
        }
        foreach clock [lsort [dict keys $worst]] {
          lappend rows [list $corner $check $direction $clock \
                          [format %.6f [dict get $worst $clock]] [dict get $count $clock]]
        }
      }
    }
  }
  return $rows
}

# Endpoints without a check, registers without a clock, and inputs and
# outputs without a port delay
proc unchecked_rows {} {
  set rows {}
  foreach item [sta::check_timing_cmd 1 1 0 1 1 0 0] {
    set message [lindex $item 0]
    foreach object [lrange $item 1 end] {
      lappend rows [list $message $object]
    }
  }
  return $rows
}
