# Slow and fast corners, functional and shift modes, in one session

# Liberty files of a corner. The kit's files differ only in the corner's
# name. A hardened block has one view a corner, named by FLOW_BLOCK_LIBS_SS
# and FLOW_BLOCK_LIBS_FF.
proc corner_libraries {corner} {
  set block_libs [expr {[info exists ::env(FLOW_BLOCK_LIBS)] ? $::env(FLOW_BLOCK_LIBS) : {}}]
  set files {}
  foreach lib $::liberty_files {
    if {$lib ni $block_libs} {
      lappend files [string map [list _SS_ _${corner}_] $lib]
    }
  }
  set variable FLOW_BLOCK_LIBS_$corner
  lappend files {*}[expr {[info exists ::env($variable)] ? $::env($variable) : $block_libs}]
  return $files
}

# Scenes SS and FF of the functional mode, whose constraints come next
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set_mode func
}

# Scenes SS_shift and FF_shift, so that repairs hold the shift paths too
proc read_shift_mode {sdc corners} {
  read_sdc -mode shift $sdc
  foreach corner $corners {
    define_scene ${corner}_shift -mode shift -liberty [corner_libraries $corner]
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# Constraints once the tree is built: port budgets follow it, the ports named
# are left to the one-corner checks, and the shift mode joins the functional
# one. Returns the scenes.
proc read_constraints_after_tree {skip_ports} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach ports $skip_ports {
    set_false_path -to [get_ports $ports]
  }
  read_shift_mode $::env(FLOW_SHIFT_SDC) {SS FF}
  return {SS FF SS_shift FF_shift}
}

# Worst and total negative slack of setup and hold in each scene, in ps
proc report_scene_slacks {scenes} {
  foreach scene $scenes {
    foreach {check delay} {setup max hold min} {
      set worst ""
      set total 0.0
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
      }
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts [format "slack %s %s: worst %.1f ps, total negative %.1f ps" $check $scene $worst $total]
    }
  }
}
