# Read data capture registers under their pins
# The MC spends 650 ps of the period outside, so each capture register and the buffers
# in front of it are moved under the pin that feeds them, in the top rows of the north
# band, and the placer's legalization spreads them from there. Global placement draws
# them towards the central column otherwise.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set capture_rows 12

# Cells from an input port forward to the registers it feeds, through single-input cells
proc cells_ahead {bterm pattern} {
  set cells {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp $pattern [$inst getName]]} {
          lappend cells $inst
          continue
        }
        set inputs 0
        set output ""
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            incr inputs
          } elseif {[$other isOutputSignal]} {
            set output $other
          }
        }
        if {$inputs == 1 && $output ne "" && [$inst findITerm CLK] eq "NULL"} {
          lappend cells $inst
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $cells
}

set moved 0
set index 0
foreach port [get_ports {mc_rd_resp_valid mc_rd_resp_tag* mc_rd_resp_data*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$core yMax] - (1 + $index % $capture_rows) * $row_height}]
  foreach inst [cells_ahead $bterm $capture_pattern] {
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
    incr moved
  }
  incr index
}
if {$moved == 0} {
  error "no capture register found behind the read data pins"
}
puts "read capture cells moved under their pins: $moved"
