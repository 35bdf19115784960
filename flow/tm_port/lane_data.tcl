# Lane data cells
# A lane's data leaves on both edges, while its clock uses only the rising
# one. The register's QN rises slower than it falls, and what is left of the
# window after derates goes to that difference. For each lane, the inverter
# and the port buffer behind every data pin take the pair of masters that
# leaves the widest window, judged as the top sees the partition: without
# credit for the shared clock path.
set lane_data_cells {}
set lane_index 0
foreach lane $lane_instances {
  set buffers {}
  set inverters {}
  foreach port [lane_ports $lane_index] {
    set buffer [[[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput] getInst]
    set inverter [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} {
      error "[get_full_name $port]: [$inverter getName] is no inverter"
    }
    lappend buffers $buffer
    lappend inverters $inverter
  }
  dict set lane_data_cells $lane [list $buffers $inverters]
  incr lane_index
}

proc set_masters {insts name} {
  set master [[ord::get_db] findMaster $name]
  foreach inst $insts {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
  }
}

set sta_crpr_enabled 0
set lane_index 0
foreach lane $lane_instances {
  set ports [lane_ports $lane_index]
  lassign [dict get $lane_data_cells $lane] buffers inverters
  set first_buffer [[[lindex $buffers 0] getMaster] getName]
  set first_inverter [[[lindex $inverters 0] getMaster] getName]
  set best ""
  foreach inverter_master $lane_data_inverters {
    set_masters $inverters $inverter_master
    foreach buffer_master $lane_data_buffers {
      set_masters $buffers $buffer_master
      estimate_parasitics -placement
      set sum [tcl::mathop::+ {*}[window_slacks $ports]]
      if {$inverter_master eq $first_inverter && $buffer_master eq $first_buffer} {
        set first_sum $sum
      }
      if {$best eq "" || $sum > $best_sum} {
        set best [list $inverter_master $buffer_master]
        set best_sum $sum
      }
    }
  }
  set_masters $inverters [lindex $best 0]
  set_masters $buffers [lindex $best 1]
  puts [format "%s: data window %.1f ps with %s and %s, %.1f ps with %s and %s" $lane \
    $first_sum $first_inverter $first_buffer $best_sum {*}$best]
  incr lane_index
}
set sta_crpr_enabled 1

# Legal again around the new widths
set data_cells [concat {*}[dict values $lane_data_cells]]
set data_cells [concat {*}$data_cells]
foreach cell $data_cells {
  $cell setPlacementStatus PLACED
}
detailed_placement
foreach cell $data_cells {
  $cell setPlacementStatus FIRM
}
estimate_parasitics -placement
