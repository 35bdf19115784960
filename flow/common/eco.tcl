source $::env(FLOW_DIR)/common/platform.tcl
set level $::env(FLOW_LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/$level/backend.tcl
source $::env(FLOW_DIR)/common/corners.tcl
# The repair session gets the classes of endpoints that the extracted timing found
# below their targets, as FLOW_ECO_REPAIR, and repairs those alone: the estimates
# of its incremental routing read hold worse than the extraction, and a hold repair
# run on them added 277 delay cells that no extracted endpoint needed (run r21).
set repair {}
if {[info exists ::env(FLOW_ECO_REPAIR)]} {
  set repair $::env(FLOW_ECO_REPAIR)
}

read_corner_libraries {SS FF}
read_db $::env(FLOW_IN)/$level.odb
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_propagated_clock [all_clocks]
set out $::env(FLOW_OUT)
set spef $out/$level.routed.spef

# Endpoints below the ECO's targets in any scene, by class: setup, hold, inputs
proc eco_misses {scenes} {
  set misses [dict create setup 0 hold 0 inputs 0]
  foreach scene $scenes {
    foreach {class delay margin} [list setup max $::eco_setup_margin hold min $::eco_hold_margin] {
      dict incr misses $class [llength [find_timing_paths -scenes $scene -path_delay $delay \
        -slack_max [expr {$margin - 1e-3}] -group_path_count 100000 -endpoint_path_count 1]]
    }
    if {[info exists ::eco_input_ports]} {
      dict incr misses inputs [llength [eco_input_ends $scene]]
    }
  }
  return $misses
}

# Endpoints of the inputs that keep a hold margin of their own
proc eco_input_ends {scene} {
  return [find_timing_paths -scenes $scene -from [get_ports $::eco_input_ports] -path_delay min \
    -slack_max [expr {$::eco_input_hold_margin - 1e-3}] -group_path_count 100000 -endpoint_path_count 1]
}

if {$repair eq ""} {
  # The routed database goes on unchanged unless a repair replaces it
  write_db $out/$level.odb

  # Extracted as the final stage does. Extraction drops the router's patches
  # from the database in memory, so a repair runs in a session of its own.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set scenes [read_constraints_after_tree $repair_skip_ports]
  read_spef $spef
  report_scene_slacks $scenes
  set misses [eco_misses $scenes]
  set classes {}
  dict for {class count} $misses {
    puts "eco: $count $class endpoints below target"
    if {$count > 0} {
      lappend classes $class
    }
  }
  if {[llength $classes] > 0} {
    exec env FLOW_ECO_REPAIR=[join $classes ,] $::env(FLOW_PNR) -exit [info script] >@ stdout 2>@ stderr
  }
  exit
}
set repair [split $repair ,]

# Repair on the routed database
set scenes [read_constraints_after_tree $repair_skip_ports]
read_spef $spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# Only new and resized cells may move
remove_fillers
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route
global_route -start_incremental

# Delay cells stepped down
# Hold repair sizes its delay cells against the estimates of its own stage. On a
# routed top an MC capture input kept 226 ps of them at SS with 49 ps of hold to
# spare at FF and missed setup by 7 ps, which setup repair does not undo. Each delay
# cell on a path that misses setup steps down a size while its endpoint keeps the
# hold margin of the repair.
proc eco_slack {pin delay scenes} {
  set worst ""
  foreach scene $scenes {
    foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scene] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set hold_target [expr {max($eco_hold_margin, $hold_margin)}]
set steps 0
set setup_ends {}
if {"setup" in $repair} {
  set setup_ends [find_timing_paths -path_delay max -slack_max [expr {$eco_setup_margin - 1e-3}] \
    -group_path_count 100000 -endpoint_path_count 1]
}
foreach end $setup_ends {
  set endpoint [$end pin]
  set seen {}
  foreach path_pin [[$end path] pins] {
    set inst [$path_pin instance]
    if {$inst eq "" || $inst eq "NULL"} {
      continue
    }
    set name [get_full_name $inst]
    if {![string match hold* $name] || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {![regexp {^HB(\d)xp67_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> size flavor]} {
      continue
    }
    while {$size > 1 && [eco_slack $endpoint max $scenes] < $eco_setup_margin} {
      set from [get_property $inst ref_name]
      replace_cell $name HB[expr {$size - 1}]xp67_ASAP7_75t_$flavor
      if {[eco_slack $endpoint min $scenes] < $hold_target} {
        replace_cell $name $from
        break
      }
      incr size -1
      incr steps
    }
  }
}
puts "eco: $steps steps down of delay cells on paths that missed setup"

# Delay cells before the endpoints of the inputs with a margin of their own
# Each such endpoint below the margin gets a delay cell before its pin, one size up at
# a time while the endpoint keeps the setup margin, and another once the largest size
# is not enough.
if {"inputs" in $repair} {
  set input_ends {}
  foreach scene $scenes {
    foreach path [eco_input_ends $scene] {
      dict set input_ends [get_full_name [$path pin]] 1
    }
  }
  set inserted 0
  foreach endpoint [dict keys $input_ends] {
    set cells 0
    while {[eco_slack $endpoint min $scenes] < $eco_input_hold_margin} {
      if {[incr cells] > 4} {
        error "eco: $endpoint keeps less than $eco_input_hold_margin ps of hold after four delay cells"
      }
      set cell [get_full_name [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $endpoint] \
        -buffer_name hold -net_name hold_net]]
      incr inserted
      set size 1
      while {$size < 4 && [eco_slack $endpoint min $scenes] < $eco_input_hold_margin} {
        replace_cell $cell HB[expr {$size + 1}]xp67_ASAP7_75t_R
        if {[eco_slack $endpoint max $scenes] < $eco_setup_margin} {
          replace_cell $cell HB${size}xp67_ASAP7_75t_R
          break
        }
        incr size
      }
      if {[eco_slack $endpoint max $scenes] < $eco_setup_margin} {
        error "eco: $endpoint misses setup with the delay cells its hold margin needs"
      }
    }
  }
  puts "eco: $inserted delay cells for [dict size $input_ends] input endpoints below $eco_input_hold_margin ps of hold"
}

if {"setup" in $repair} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
# The hold repair, with the level's choice of repairing only the endpoints
# below the margin, is the tool's own and stands in a hook.
if {"hold" in $repair} {
  source $::env(FLOW_HOOKS)/eco_hold_repair.tcl
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
set report [open $out/eco_drc.rpt]
set router_violations [regexp -all {violation type:} [read $report]]
close $report
set antenna_faults [check_antennas -report_file $out/eco_antenna.rpt]
if {$router_violations > 0 || $antenna_faults > 0} {
  error "eco: $router_violations router violations and $antenna_faults antenna faults left, see $out/eco_drc.rpt"
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/$level.odb
puts "eco: repaired database written, its slack is reported by the final stage"
