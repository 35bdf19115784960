# Hold buffers of the top: by input group and stage, and the hold check behind them
#
# HOLD_STEP names writes the hold buffers of one stage's database (HOLD_DB) to
# HOLD_OUT/names_HOLD_STAGE.txt. HOLD_STEP paths reads the routed top
# (HOLD_DB, HOLD_SPEF) at FLOW_CORNER and writes each hold buffer with its area
# and the input group of its worst hold path, the hold check of each group's
# worst bit with and without its hold buffers, term by term, and where the
# capture registers sit against their pins. HOLD_STEP gap times the hold ends
# with the flow's two estimates, its own extraction (HOLD_FLOW_SPEF) and the
# sign-off extraction in HOLD_SPEF.
# FLOW_SDC and HOLD_MODE (func or shift) name the mode.
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/thermal_tm/settings.tcl
source $::env(FLOW_DIR)/thermal_tm/backend.tcl
set out $::env(HOLD_OUT)
set step $::env(HOLD_STEP)
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
file mkdir $out

# Cells that hold repair inserted carry this name
set hold_pattern {^hold[0-9]+$}

# Input groups, by port name
set groups {
  mc_rd_resp {mc_rd_resp_*}
  np {np_tdata* np_tkeep* np_tuser* np_tlast np_tvalid}
  apb {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  scan_in {scan_in*}
}

proc group_of {port} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return other_input
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {$step eq "names"} {
  read_db $::env(HOLD_DB)
  set file [open $out/names_$::env(HOLD_STAGE).txt w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} {
      puts $file "[$inst getName] [[$inst getMaster] getName]"
      incr count
    }
  }
  close $file
  puts "hold buffers in $::env(HOLD_STAGE): $count"
  exit 0
}

read_libraries
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Hold slack of every register and output end below a bound, in ps
proc hold_ends {bound} {
  set slacks {}
  foreach path [find_timing_paths -path_delay min -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

if {$step eq "gap"} {
  source $::env(FLOW_DIR)/common/rc.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_spef $::env(HOLD_SPEF)
  set extracted [hold_ends 30]
  read_spef $::env(HOLD_FLOW_SPEF)
  set flow [hold_ends 1000]
  estimate_parasitics -placement
  set placement [hold_ends 1000]
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  global_route
  estimate_parasitics -global_routing
  set global [hold_ends 1000]
  set file [open $out/gap_${corner}_$mode.tsv w]
  puts $file "endpoint\textracted\tflow_extracted\tplacement\tglobal_route"
  dict for {end slack} $extracted {
    foreach estimate {flow placement global} {
      if {![dict exists [set $estimate] $end]} {
        error "no hold slack for $end with the $estimate estimate"
      }
    }
    puts $file [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" $end $slack [dict get $flow $end] [dict get $placement $end] [dict get $global $end]]
  }
  close $file
  puts "hold gap at $corner: [dict size $extracted] ends within 30 ps"
  exit 0
}

read_spef $::env(HOLD_SPEF)

# Each hold buffer, its area and the start of its worst hold path
set file [open $out/buffers_${corner}_$mode.tsv w]
puts $file "instance\tmaster\tarea_um2\tgroup\tstart\tend"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $hold_pattern $name]} {
    continue
  }
  set output [lindex [get_pins -of [get_cells $name] -filter "direction == output"] 0]
  set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    puts $file [format "%s\t%s\t%.5f\tnone\t-\t-" $name [[$inst getMaster] getName] [master_area [$inst getMaster]]]
    continue
  }
  set start [get_property $path startpoint]
  set start_name [get_full_name $start]
  if {[get_ports -quiet $start_name] ne ""} {
    set group [group_of $start_name]
  } else {
    set group register
  }
  set end_name [get_full_name [get_property $path endpoint]]
  puts $file [format "%s\t%s\t%.5f\t%s\t%s\t%s" $name [[$inst getMaster] getName] [master_area [$inst getMaster]] $group $start_name $end_name]
}
close $file

# Standard-cell area of the top, fill and tap cells left out
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE}} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}
set file [open $out/cells_${corner}_$mode.txt w]
puts $file [format "standard cells %d area_um2 %.3f" $cell_count $cell_area]
close $file

# Hold check of one path, term by term, read from the path report
proc path_terms {start end} {
  with_output_to_variable text {
    report_checks -from $start -to $end -path_delay min -fields {input_pin} -digits 3
  }
  set terms [dict create launch "" capture "" uncertainty "" pessimism "" hold_time "" \
    input_delay "" port 0.0 hold_cells 0.0 hold_wires 0.0 other_cells 0.0 other_wires 0.0 \
    slack "" start $start end $end cells {} check hold]
  set side data
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(Startpoint|Endpoint|Path Group|Path Type|Corner|Delay|\(rising|\(falling)} $line]} {
      continue
    }
    if {[regexp {^\((removal|recovery|clock gating)} $line]} {
      dict set terms check other
      return $terms
    }
    if {[regexp {^(\S+)\s+(\S+)\s+clock network delay \(propagated\)$} $line -> delay time]} {
      dict set terms [expr {$side eq "data" ? "launch" : "capture"}] $delay
    } elseif {[regexp {^(\S+)\s+(\S+)\s+clock \S+ \((rise|fall) edge\)$} $line]} {
    } elseif {[regexp {^(\S+)\s+(\S+)\s+[\^v]\s+input external delay$} $line -> delay]} {
      dict set terms input_delay $delay
    } elseif {[regexp {^(\S+)\s+(\S+)\s+[\^v]\s+(\S+) \((in)\)$} $line -> delay time pin]} {
      dict set terms port $delay
    } elseif {[regexp {^(\S+)\s+(\S+)\s+[\^v]\s+(\S+)/([^/\s]+) \((\S+)\)$} $line -> delay time inst pin cell]} {
      set output [expr {[get_pins -quiet -filter "direction == output" $inst/$pin] ne ""}]
      if {$output} {
        dict lappend terms cells "$inst $cell $delay"
        set key [expr {[regexp $::hold_pattern $inst] ? "hold_cells" : "other_cells"}]
        dict set terms $key [expr {[dict get $terms $key] + $delay}]
      } else {
        # The wire into a pin belongs to the cell that drives it
        set previous [lindex [dict get $terms cells] end]
        set key [expr {$previous ne "" && [regexp $::hold_pattern [lindex $previous 0]] ? "hold_wires" : "other_wires"}]
        if {$previous eq ""} {
          set key port
        }
        dict set terms $key [expr {[dict get $terms $key] + $delay}]
      }
    } elseif {[regexp {^(-?\S+)\s+data arrival time$} $line] && $side eq "data"} {
      set side clock
    } elseif {[regexp {^(\S+)\s+(\S+)\s+clock source latency$} $line]} {
    } elseif {[regexp {^(\S+)\s+(\S+)\s+clock uncertainty$} $line -> delay]} {
      dict set terms uncertainty $delay
    } elseif {[regexp {^(\S+)\s+(\S+)\s+clock reconvergence pessimism$} $line -> delay]} {
      dict set terms pessimism $delay
    } elseif {[regexp {^(\S+)\s+(\S+)\s+library hold time$} $line -> delay]} {
      dict set terms hold_time $delay
    } elseif {[regexp {^(\S+)\s+[\^v]\s+(\S+)/([^/\s]+) \((\S+)\)$} $line]} {
    } elseif {[regexp {^(\S+)\s+data required time$} $line]} {
    } elseif {[regexp {^(-?\S+)\s+data arrival time$} $line]} {
    } elseif {[regexp {^(-?\S+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set terms slack $slack
    } else {
      error "unparsed line in the hold report of $end: $line"
    }
  }
  foreach key {launch capture uncertainty hold_time input_delay slack} {
    if {[dict get $terms $key] eq ""} {
      error "no $key in the hold report of $end"
    }
  }
  return $terms
}

# Worst bit of each group without its hold buffers, and where its registers sit
set file [open $out/terms_${corner}_$mode.tsv w]
puts $file [join {group start end slack launch capture hold_time uncertainty port other_cells other_wires \
  hold_cells hold_wires slack_without hold_count} \t]
set places [open $out/places_${corner}_$mode.tsv w]
puts $places "group\tport\tregister\tdx_um\tdy_um"
foreach {group patterns} $groups {
  set worst ""
  foreach path [find_timing_paths -from [get_ports $patterns] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set end_pin [get_property $path endpoint]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name $end_pin]
    if {[get_ports -quiet $end] ne ""} {
      continue
    }
    set terms [path_terms $start $end]
    if {[dict get $terms check] ne "hold"} {
      continue
    }
    set without [expr {[dict get $terms slack] - [dict get $terms hold_cells] - [dict get $terms hold_wires]}]
    dict set terms without $without
    if {$worst eq "" || $without < [dict get $worst without]} {
      set worst $terms
    }

    # Register against its pin
    set bterm [$block findBTerm $start]
    set register [string range $end 0 [expr {[string last / $end] - 1}]]
    set inst [$block findInst $register]
    if {$bterm ne "NULL" && $inst ne "NULL"} {
      set box [$bterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lassign [$inst getLocation] x y
      puts $places [format "%s\t%s\t%s\t%.2f\t%.2f" $group $start $register [expr {$x / double($dbu) - $pin_x}] [expr {$y / double($dbu) - $pin_y}]]
    }
  }
  if {$worst eq ""} {
    error "no hold path from the $group inputs in $mode mode"
  }
  set hold_count 0
  foreach cell [dict get $worst cells] {
    if {[regexp $hold_pattern [lindex $cell 0]]} {
      incr hold_count
    }
  }
  set row [list $group [dict get $worst start] [dict get $worst end]]
  foreach key {slack launch capture hold_time uncertainty port other_cells other_wires hold_cells hold_wires without} {
    lappend row [format %.1f [dict get $worst $key]]
  }
  lappend row $hold_count
  puts $file [join $row \t]
  puts "$group worst bit at $corner: [dict get $worst end], [format %.1f [dict get $worst without]] ps without its $hold_count hold buffers"
  puts "  cells: [dict get $worst cells]"
}
close $file
close $places
