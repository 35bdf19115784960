# Lane registers and port buffers
# Each transmit lane's output flops, the cells after them, the lane clock's gate
# and the port buffers take the lane flavour and stand beside their pins, so that
# data and forwarded clock share the last tree buffer and the unshared part stays
# short. All are fixed after legalization, and keep their masters once the chains
# are stitched.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc lane_master {master} {
  set name [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] _ASAP7_75t_$::lane_flavor]
  return [[ord::get_db] findMaster $name]
}

# Cells from a port back to its register or clock pin, through single-input cells
proc cells_behind {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    if {[$driver findITerm CLK] ne "NULL"} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $cells
}

set lane_cells {}
foreach port [get_ports {fab_tx_data* fab_tx_frame* fab_tx_parity* fab_tx_lane_clk*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set row 0
  foreach inst [cells_behind $bterm] {
    set master [lane_master [$inst getMaster]]
    if {$master ne "NULL" && $master ne [$inst getMaster]} {
      $inst swapMaster $master
    }
    set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[$core yMin] + $row * $row_height}]
    $inst setLocation $x $y
    lappend lane_cells $inst
    incr row
  }
}

detailed_placement
foreach inst $lane_cells {
  $inst setPlacementStatus FIRM
}
puts "lane cells fixed: [llength $lane_cells]"
