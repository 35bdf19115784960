# Lane registers ahead of the tree

# Moves a pin to another net, also on a cell that placement fixed
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Data, frame and parity pins of a lane
proc lane_ports {index} {
  set low [expr {16 * $index}]
  return [get_ports [list "fab_tx_data\[[expr {$low + 15}]:$low\]" \
    "fab_tx_frame\[$index\]" "fab_tx_parity\[$index\]"]]
}

# Worst setup and hold slack at a set of pins
proc window_slacks {ports} {
  set slacks {}
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -to $ports -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set new_cells {}

# Scan branches
# A lane register's output also feeds the scan chain, sometimes across the
# lane, and that wire would slow its data by up to 10 ps. Every branch off
# the path to the pin goes through a small buffer beside the register, so all
# lane outputs see the same load.
set scan_master [[ord::get_db] findMaster $lane_scan_buffer]
set index 0
foreach lane $lane_instances {
  foreach inst [$block getInsts] {
    set output [$inst findITerm QN]
    if {![string match $lane.* [$inst getName]] || $output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set branch {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SI"
          || [[$iterm getInst] getPlacementStatus] ne "FIRM")} {
        lappend branch $iterm
      }
    }
    if {[llength $branch] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $scan_master ${lane}_scan_buffer_$index]
    set branch_net [odb::dbNet_create $block ${lane}_scan_buffer_${index}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch_net
    foreach iterm $branch {
      connect_pin $iterm $branch_net
    }
    lassign [$inst getLocation] x y
    $buffer setLocation $x [expr {$y + $row_height}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    incr index
  }
}
puts "lane scan branches buffered: $index"

# Lane leaves
# Each lane's registers and its clock gate hang on a leaf buffer of their own
# beside the lane's flops, so that data and forwarded clock share it. The
# buffer is fixed and kept, which keeps the lane sinks out of the tree, and
# moves ahead of the tree once that is built.
set leaf_master [[ord::get_db] findMaster $lane_leaf_buffer]
foreach lane $lane_instances {
  set gate [$block findInst $lane.$lane_gate]
  set root [[$gate findITerm CLK] getNet]
  set sinks {}
  set top 0
  set xs {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[string match $lane.* [$inst getName]] && $clock_pin ne "NULL"} {
      lappend sinks $clock_pin
      lassign [$inst getLocation] x y
      lappend xs $x
      set top [expr {max($top, $y)}]
    }
  }

  set leaf [odb::dbInst_create $block $leaf_master ${lane}_clock_leaf]
  set net [odb::dbNet_create $block ${lane}_clock_leaf_net]
  [$leaf findITerm A] connect $root
  [$leaf findITerm Y] connect $net
  foreach iterm $sinks {
    connect_pin $iterm $net
  }
  $leaf setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {$top + 2 * $row_height}]
  $leaf setPlacementStatus PLACED
  $net setDoNotTouch 1
  lappend new_cells $leaf
  puts "$lane: leaf buffer for [llength $sinks] clock pins"
}

detailed_placement
foreach cell $new_cells {
  $cell setPlacementStatus FIRM
  $cell setDoNotTouch 1
}
global_connect
