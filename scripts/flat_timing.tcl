# Flat timing of the top with its four partitions, at one corner and in one mode
# Names here start with flat_ where the constraints, sourced at the same level, might reuse them.
set flat_corner $::env(FLAT_CORNER)
set flat_mode $::env(FLAT_MODE)
set partitions {u_port0 u_port1 u_port2 u_port3}

# Targets in ps
set lane_window 25.0
set lane_spread_limit 150.0
set core_insertion_limit 600.0
set core_skew_limit 100.0

set flat_inputs {}
foreach name {FLAT_PORT_NETLIST FLAT_TOP_NETLIST FLAT_PORT_SPEF FLAT_TOP_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name: [expr {[info exists ::env($name)] ? "$::env($name) is missing" : "not set"}]"
  }
  dict set flat_inputs $name $::env($name)
}
if {$flat_corner ni {SS FF} || $flat_mode ni {func shift}} {
  error "corner $flat_corner or mode $flat_mode unknown"
}

# Kit cells at the corner, macros typical only
# The clock gates' falling arc from CLK to GCLK carries a condition on ENA and SE. Where either is
# held at 1, as on the lane clocks and in shift mode, the timer then passes no rising edge and
# leaves the gated registers and lane clocks untimed, so the sequential views are read from
# run-time copies without that condition.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set copy_dir $::env(FLAT_LIB_DIR)
file mkdir $copy_dir
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}VT_${flat_corner}_nldm_$date.lib.gz
  }
  set name asap7sc7p5t_SEQ_${vt}VT_${flat_corner}_nldm_220123.lib
  set file [open $library_dir/$name]
  set text [read $file]
  close $file
  set gate_arc {(timing \(\) \{\s*related_pin : "CLK";\s*sdf_cond : "[^"]*";\s*timing_sense : positive_unate;\s*timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set gates [regexp -all {clock_gating_integrated_cell} $text]
  set changed [regsub -all $gate_arc $text {\1} text]
  if {$gates == 0 || $changed != $gates} {
    error "$name: $changed clock gate arcs changed for $gates clock gates"
  }
  set temporary $copy_dir/$name.[pid]
  set file [open $temporary w]
  puts -nonewline $file $text
  close $file
  file rename -force $temporary $copy_dir/$name
  read_liberty $copy_dir/$name
}
read_liberty $library_dir/fakeram7_2048x39.lib
read_liberty $library_dir/fakeregfile_64x64.lib

read_verilog [dict get $flat_inputs FLAT_PORT_NETLIST]
read_verilog [dict get $flat_inputs FLAT_TOP_NETLIST]
link_design thermal_tm
foreach instance $partitions {
  if {[get_property [get_cells $instance] ref_name] ne "tm_port"} {
    error "$instance is not a tm_port"
  }
}

# Parasitics, one set for both corners
# The reader's warning for each node it cannot place is left out, because the check of timed nets
# below names every driver that lost parasitics.
suppress_msg 1652
read_spef [dict get $flat_inputs FLAT_TOP_SPEF]
foreach instance $partitions {
  read_spef -path $instance [dict get $flat_inputs FLAT_PORT_SPEF]
}

# Constraints after the tree, so that port budgets count from it
set ::clock_tree_built 1
source [dict get $flat_inputs FLAT_SDC]
if {$flat_mode eq "shift"} {
  # Partition crossings in shift mode
  # The top's shift constraints see each partition as a block, so its own crossings between the
  # core and fabric clocks are added here, bounded by one shift period like the partition's own.
  foreach port {0 1 2 3} {
    foreach {launch capture} [list core_clk fab_tx_clk_$port fab_tx_clk_$port core_clk \
        core_clk fab_rx_clk_$port fab_rx_clk_$port core_clk] {
      set_max_delay 10000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set lines [list "Flat timing of thermal_tm, $flat_mode mode at $flat_corner" ""]
dict for {name file} $flat_inputs {
  lappend lines [format "%-18s %s" $name $file]
}
lappend lines ""
set failures 0
proc result {ok text} {
  set line "[expr {$ok ? "pass" : "FAIL"}]  $text"
  lappend ::lines $line
  puts $line
  if {!$ok} {
    incr ::failures
  }
}

# Parasitics on every timed net
# A net whose name is also an instance's name loses its inner nodes in the SPEF reader, and a
# net that the SPEF does not cover has none. Either is a miss once the net carries an arrival.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 1 $pin]
    if {[regexp {[rf] -?[0-9]} $text]} {
      lappend missing $name
    }
  }
}
result [expr {[llength $missing] == 0}] [format "parasitics on every timed net: %d drivers without or with partial parasitics%s" \
  [llength $missing] [expr {[llength $missing] ? " ([join [lrange $missing 0 3] {, }])" : ""}]]

# Every register on a clock
set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
set registers [all_registers -edge_triggered -clock_pins]
foreach pin $registers {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
result [expr {[llength $unclocked] == 0}] [format "every register clocked: %d of %d without a clock%s" \
  [llength $unclocked] [llength $registers] [expr {[llength $unclocked] ? " ([join [lrange $unclocked 0 2] {, }])" : ""}]]

# Worst and total negative slack by capture clock, in ps
# A path group can hold several clocks, so each clock's endpoints are also searched on their own.
# Each search frees the paths of the one before, so every result is read before the next search.
proc clock_slacks {delay} {
  set ::flat_worst {}
  set total {}
  set count {}
  foreach clock [all_clocks] {
    dict set total [get_name $clock] 0.0
    dict set count [get_name $clock] 0
  }
  note_worst [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  foreach clock [all_clocks] {
    note_worst [find_timing_paths -path_delay $delay -to $clock -group_path_count 1000 -endpoint_path_count 1]
  }
  dict for {clock entry} $::flat_worst {
    if {![dict exists $total $clock]} {
      dict set total $clock 0.0
      dict set count $clock 0
    }
  }
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set clock [path_clock $path]
    if {![dict exists $total $clock]} {
      dict set total $clock 0.0
      dict set count $clock 0
    }
    dict set total $clock [expr {[dict get $total $clock] + [get_property $path slack]}]
    dict incr count $clock
  }
  return [list $::flat_worst $total $count]
}

proc note_worst {paths} {
  foreach path $paths {
    set clock [path_clock $path]
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && (![dict exists $::flat_worst $clock] || $slack < [lindex [dict get $::flat_worst $clock] 0])} {
      dict set ::flat_worst $clock [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Capture clock of a path, with paths under set_max_delay kept apart
proc path_clock {path} {
  set clock [get_property $path endpoint_clock]
  set name [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
  if {[$path is_path_delay]} {
    append name " (max_delay)"
  }
  return $name
}

foreach {check delay} {setup max hold min} {
  lassign [clock_slacks $delay] worst_by_clock total count
  foreach clock [lsort [dict keys $total]] {
    if {![dict exists $worst_by_clock $clock]} {
      lappend lines "      $check $flat_mode $flat_corner $clock: no timed path"
      continue
    }
    lassign [dict get $worst_by_clock $clock] slack from to
    result [expr {$slack >= 0}] [format "%s %s %s %s: WNS %.1f ps, TNS %.1f ps over %d endpoints%s" \
      $check $flat_mode $flat_corner $clock $slack [dict get $total $clock] [dict get $count $clock] \
      [expr {$slack < 0 ? ", worst from $from to $to" : ""}]]
  }
}

# Rise and fall arrival at a pin or port from a clock's rising edge, midway between early and late
proc arrivals {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      set rise [expr {[string is double -strict $rise_early] ? ($rise_early + $rise_late) / 2 : ""}]
      set fall [expr {[string is double -strict $fall_early] ? ($fall_early + $fall_late) / 2 : ""}]
      return [list $rise $fall]
    }
  }
  return {}
}

proc worst_slack {delay ports} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -to $ports -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

if {$flat_mode eq "func"} {
  # Lane windows at the top's pins
  # Setup and hold against the lane clock hold the window with OCV, and the raw skew is each
  # data pin's arrival less its lane clock's rising arrival at the pins, on both data edges. The
  # lane clock's arrival at its pin is the generated clock's source latency.
  lappend lines ""
  foreach port {0 1 2 3} {
    set clock_arrivals {}
    foreach lane {0 1 2 3} {
      set low [expr {16 * $lane}]
      set ports [get_ports [list "fab_tx_data_$port\[[expr {$low + 15}]:$low\]" \
        "fab_tx_frame_$port\[$lane\]" "fab_tx_parity_$port\[$lane\]"]]
      set clock_at [lindex [arrivals [get_ports "fab_tx_lane_clk_$port\[$lane\]"] fab_tx_lane_clk_${port}_$lane] 0]
      set skews {}
      foreach data $ports {
        foreach arrival [arrivals $data fab_tx_clk_$port] {
          if {$arrival ne "" && $clock_at ne ""} {
            lappend skews [expr {$arrival - $clock_at}]
          }
        }
      }
      set setup [worst_slack max $ports]
      set hold [worst_slack min $ports]
      if {[llength $ports] != 18 || [llength $skews] != 36 || $setup eq "" || $hold eq ""} {
        result 0 "lane window $flat_corner port $port lane $lane: [llength $ports] pins, [llength $skews] edges timed"
        continue
      }
      lappend clock_arrivals $clock_at
      set low_skew [tcl::mathfunc::min {*}$skews]
      set high_skew [tcl::mathfunc::max {*}$skews]
      set ok [expr {$setup >= 0 && $hold >= 0 && -$low_skew <= $lane_window && $high_skew <= $lane_window}]
      result $ok [format "lane window %s port %d lane %d: skew %.1f to %.1f ps (limit %.0f), setup %.1f ps, hold %.1f ps" \
        $flat_corner $port $lane $low_skew $high_skew $lane_window $setup $hold]
    }
    if {[llength $clock_arrivals] == 4} {
      set spread [expr {[tcl::mathfunc::max {*}$clock_arrivals] - [tcl::mathfunc::min {*}$clock_arrivals]}]
      result [expr {$spread <= $lane_spread_limit}] [format "lane clocks %s port %d: %.1f ps apart (limit %.0f)" \
        $flat_corner $port $spread $lane_spread_limit]
    }
  }

  # Core clock tree across both levels
  # Sinks are the rising-edge registers of the top and of every partition. Macros are left out.
  lappend lines ""
  set latencies {}
  set top_count 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set rise [lindex [arrivals $pin core_clk] 0]
    if {$rise eq ""} {
      continue
    }
    lappend latencies $rise
    if {[lindex [split [get_full_name $pin] /] 0] ni $partitions} {
      incr top_count
    }
  }
  set partition_count [expr {[llength $latencies] - $top_count}]
  if {$top_count == 0 || $partition_count == 0} {
    result 0 "core clock $flat_corner: $top_count top and $partition_count partition registers reached"
  } else {
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    set counts "$top_count top and $partition_count partition registers"
    result [expr {$latest <= $core_insertion_limit}] [format "core clock insertion %s: %.1f ps (limit %.0f) over %s" \
      $flat_corner $latest $core_insertion_limit $counts]
    result [expr {$latest - $earliest <= $core_skew_limit}] [format "core clock skew %s: %.1f ps (limit %.0f), %.1f to %.1f ps" \
      $flat_corner [expr {$latest - $earliest}] $core_skew_limit $earliest $latest]
  }
}

lappend lines "" "flat timing $flat_mode $flat_corner: $failures targets missed"
set text [join $lines "\n"]
puts $text
if {[info exists ::env(FLAT_REPORT)]} {
  set file [open $::env(FLAT_REPORT) w]
  puts $file $text
  close $file
}
if {$failures > 0} {
  exit 1
}
