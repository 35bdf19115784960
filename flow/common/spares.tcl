# Spare cells for metal-only ECOs
#
# Every tile of spare_pitch um that holds registers gets a group beside the register
# nearest to the centroid of the tile's registers. Names: spare_gNN_<function><k>,
# tie cells spare_gNN_tielo<k> and spare_gNN_tiehi0, tie nets spare_gNN_tie<k>.
# Inputs are tied low and outputs left open. Spare flops join the clock ports of
# the tile's registers, and the clock-tree stage moves them onto the finished tree.
# Every spare, tie net and revision tie cell is dont_touch from here on, so no repair
# sizes, buffers or removes it.

proc spare_register {inst} {
  expr {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_function {master} {
  if {![regexp {^([A-Z0-9]+?)(x\d+p?\d*f?|xp\d+)_ASAP7} $master -> name]} {
    error "spares: no function in master $master"
  }
  return [string tolower $name]
}

set db [ord::get_db]
foreach name [concat $spare_cells [list $spare_tie_high $spare_tie_low]] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spares: master $name not found"
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the database already holds spare cells, such as [$inst getName]"
  }
}

# Registers by tile, with the clock port that each is reached from
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {([$core dx] + $pitch - 1) / $pitch}]
array unset tile_registers
foreach inst [$block getInsts] {
  if {![spare_register $inst]} {
    continue
  }
  set clock_port [clock_source [$inst findITerm CLK]]
  if {$clock_port eq ""} {
    error "spares: no clock port found for register [$inst getName]"
  }
  lassign [spare_center $inst] x y
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $pitch))}]
  set row [expr {max(0, ($y - [$core yMin]) / $pitch)}]
  lappend tile_registers([expr {$row * $columns + $column}]) [list $inst $x $y $clock_port]
}
if {[array size tile_registers] == 0} {
  error "spares: no register found"
}

# Flop clocks of each group
# Every clock of a tile gets a spare flop, so that the distance bound holds for a
# register's own clock, and the remaining flops go to the tile's main clock. A clock
# with fewer than spare_clock_flops spare flops in all takes more, one a group, in
# the tiles where it has most registers.
set flop_masters [lsearch -all -inline -regexp $spare_cells {^(SDF|DFF)}]
set gate_masters [lsearch -all -inline -not -regexp $spare_cells {^(SDF|DFF)}]
set tiles [lsort -integer [array names tile_registers]]
array unset tile_clocks
array unset clock_flops
array unset clock_tiles
foreach tile $tiles {
  array unset count
  foreach member $tile_registers($tile) {
    incr count([lindex $member 3])
  }
  set clocks [lsort -stride 2 -index 1 -integer -decreasing [array get count]]
  set ranked [dict keys $clocks]
  set plan $ranked
  while {[llength $plan] < [llength $flop_masters]} {
    lappend plan [lindex $ranked 0]
  }
  set tile_clocks($tile) $plan
  foreach clock $plan {
    incr clock_flops($clock)
  }
  foreach {clock registers} $clocks {
    lappend clock_tiles($clock) [list $tile $registers]
  }
}
foreach clock [array names clock_tiles] {
  set ranked [lsort -index 1 -integer -decreasing $clock_tiles($clock)]
  set index 0
  while {$clock_flops($clock) < $spare_clock_flops} {
    set tile [lindex $ranked [expr {$index % [llength $ranked]}] 0]
    lappend tile_clocks($tile) $clock
    incr clock_flops($clock)
    incr index
  }
}

# One group a tile
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group 0
set spare_count 0
set tie_count 0
foreach tile $tiles {
  set members $tile_registers($tile)
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member inst x y
    incr sum_x $x
    incr sum_y $y
  }
  set mean_x [expr {$sum_x / [llength $members]}]
  set mean_y [expr {$sum_y / [llength $members]}]
  set anchor ""
  set best ""
  foreach member $members {
    lassign $member inst x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set anchor $inst
    }
  }
  lassign [$anchor getLocation] anchor_x anchor_y
  set prefix [format spare_g%02d $group]

  # Function cells, in a small block of rows around the anchor
  set masters $gate_masters
  set clocks {}
  foreach clock $tile_clocks($tile) {
    lappend masters [lindex $flop_masters 0]
    lappend clocks $clock
  }
  set created {}
  array unset serial
  set index 0
  foreach master $masters {
    set function [spare_function $master]
    if {![info exists serial($function)]} {
      set serial($function) 0
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$function$serial($function)]
    incr serial($function)
    set offset_row [expr {($index % 3) - 1}]
    set offset_x [expr {($index / 3) * 2 * $row_height}]
    $inst setLocation [expr {$anchor_x + $offset_x}] [expr {$anchor_y + $offset_row * $row_height}]
    $inst setPlacementStatus PLACED
    lappend created $inst
    incr index
    incr spare_count
  }

  # Inputs tied low, a tie-low cell for each spare_tie_fanout of them
  set inputs {}
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock_port [lindex $clocks 0]
        set clocks [lrange $clocks 1 end]
        $iterm connect [[$block findBTerm $clock_port] getNet]
      } else {
        lappend inputs $iterm
      }
    }
  }
  set tie 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie_inst [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tielo$tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie$tie]
    [lindex [lmap iterm [$tie_inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $tie_net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $tie_net
    }
    $tie_inst setLocation [expr {$anchor_x - 2 * $row_height}] [expr {$anchor_y + ($tie - 1) * $row_height}]
    $tie_inst setPlacementStatus PLACED
    $tie_inst setDoNotTouch 1
    $tie_net setDoNotTouch 1
    incr tie
    incr tie_count
  }
  set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tiehi0]
  $high setLocation [expr {$anchor_x - 2 * $row_height}] [expr {$anchor_y + 2 * $row_height}]
  $high setPlacementStatus PLACED
  $high setDoNotTouch 1
  incr tie_count

  foreach inst $created {
    $inst setDoNotTouch 1
  }
  puts "spares: $prefix tile $tile, [llength $members] registers, anchor [$anchor getName], flop clocks $tile_clocks($tile)"
  incr group
}
puts "spares: $group groups, $spare_count function cells, $tie_count tie cells"
foreach clock [lsort [array names clock_flops]] {
  puts "spares: $clock_flops($clock) flops on $clock"
}

# Revision field: each bit's two tie cells side by side, beside the cell that reads the bit
proc spare_row {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set gap [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $row $gap]
    }
  }
  if {$best eq ""} {
    error "spares: no row at y $y"
  }
  return [lindex $best 0]
}

# A pair's place must not overlap a fixed cell or another pair
proc spare_taken {x y width} {
  foreach box $::revision_boxes {
    lassign $box box_x box_y box_end
    if {$box_y == $y && $x < $box_end && $box_x < $x + $width} {
      return 1
    }
  }
  foreach inst $::fixed_cells {
    set box [$inst getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && $x < [$box xMax] && [$box xMin] < $x + $width} {
      return 1
    }
  }
  return 0
}

set revision_boxes {}
set fixed_cells [lmap inst [$block getInsts] {
  expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} ? $inst : [continue]}
}]
set revision_ties 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*u_revision\.g_bit\\?\[\d+\\?\]\.)u_tie_high$} [$inst getName] -> bit]} {
    continue
  }
  set low [$block findInst ${bit}u_tie_low]
  if {$low eq "NULL"} {
    error "spares: revision bit $bit has no tie-low cell"
  }
  set reader ""
  foreach tie [list $inst $low] {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            set reader [$load getInst]
          }
        }
      }
    }
  }
  if {$reader eq ""} {
    error "spares: revision bit $bit is read by no cell"
  }
  # The pair is fixed on legal sites at once, because the legalizer would
  # otherwise pull the two cells apart.
  lassign [$reader getLocation] reader_x reader_y
  set row [spare_row $reader_x $reader_y]
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set row_end [[$row getBBox] xMax]
  set pair_width [expr {[[$inst getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set x [expr {$row_x + max(0, ($reader_x - $pair_width - $row_x) / $site_width) * $site_width}]
  set x [expr {min($x, $row_x + ($row_end - $pair_width - $row_x) / $site_width * $site_width)}]
  while {[spare_taken $x $row_y $pair_width]} {
    set x [expr {$x - $pair_width}]
    if {$x < $row_x} {
      error "spares: no room for revision bit $bit in its row"
    }
  }
  lappend revision_boxes [list $x $row_y [expr {$x + $pair_width}]]
  $low setOrient [$row getOrient]
  $inst setOrient [$row getOrient]
  $low setLocation $x $row_y
  $inst setLocation [expr {$x + [[$low getMaster] getWidth]}] $row_y
  foreach tie [list $inst $low] {
    $tie setPlacementStatus FIRM
    $tie setDoNotTouch 1
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  incr revision_ties 2
}
puts "spares: $revision_ties revision tie cells placed"
