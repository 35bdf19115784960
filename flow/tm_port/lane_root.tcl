# Lane clocks near the pin
# At the top the partition is timed through its view, whose lane arcs each
# run from the fab_tx_clk pin and take the whole 5% derate, with no credit
# for the clock path that data and lane clock share. Each lane's leaf buffer
# therefore leaves the tree and hangs on one buffer beside the pin, so that
# the shared part is two stages. That buffer also takes the place of the
# tree's root, so that the pin carries one small input: a heavier pin would
# take a slower edge from the top's driver, which stretches the view's data
# arcs more than its clock arcs. Without the root, the rest of the tree comes
# a stage earlier too, and the lane outputs keep their hold in shift mode,
# which counts from the mean arrival. The lane flops are still clocked about
# a stage early, which their pin timing wants and the signoff configuration
# lists as an offset.
set clock_pin [$block findBTerm fab_tx_clk]
set port_net [$clock_pin getNet]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lane_pin_buffer] fab_tx_clk_lane_buffer]
set pin_net [odb::dbNet_create $block fab_tx_clk_lane_net]
$pin_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  set root [$iterm getInst]
  set root_net [[$root findITerm Y] getNet]
  foreach load [$root_net getITerms] {
    if {[$load isInputSignal]} {
      connect_pin $load $pin_net
    }
  }
  puts "tree root [$root getName] replaced by [$pin_buffer getName]"
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $pin_net
set pin_box [$clock_pin getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$pin_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$pin_buffer getMaster] getWidth] / 2}] \
  [expr {[$core yMin] + 2 * $row_height}]
$pin_buffer setPlacementStatus PLACED
detailed_placement
$pin_buffer setPlacementStatus FIRM
$pin_buffer setDoNotTouch 1

foreach lane $lane_instances {
  set leaf [$block findInst ${lane}_clock_leaf]
  set input [$leaf findITerm A]
  set tree_net [$input getNet]
  connect_pin $input $pin_net
  puts "$lane: leaf buffer moved from [$tree_net getName] to [$pin_net getName]"
}
$pin_net setDoNotTouch 1

# Lane data nets kept
# Hold repair would otherwise buffer a lane register's output for its scan
# branch, which now launches a stage early, and slow the lane's data.
# The scan branch has a buffer of its own, behind which the repair can work.
set kept_nets 0
foreach port [get_ports {fab_tx_data* fab_tx_frame* fab_tx_parity*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {$net ne "NULL"} {
    $net setDoNotTouch 1
    incr kept_nets
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
      break
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
  }
}
puts "lane data nets kept: $kept_nets"
estimate_parasitics -placement
