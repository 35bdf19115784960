# Lane clock delay elements
# The element goes between each lane's clock gate and its port buffer, so that
# the unshared clock path matches the lane's data. Setup binds on the latest
# data edge and hold on the earliest, so the lane clock is put midway between
# them: of the chains of one or two cells from backend.tcl, the one that gives
# the most even setup and hold slack at the lane's pins, derates included, is
# kept and fixed beside the gate. Slack is judged as the top reads it
# through the timing view, with no credit for the shared clock path.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Chain of new cells from the gate's net to the port buffer
proc build_element {lane masters} {
  global block row_height
  set gate [$block findInst $lane.$::lane_gate]
  set source [[$gate findITerm GCLK] getNet]
  set port_buffer_pin ""
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer_pin $iterm
    }
  }
  lassign [$gate getLocation] x y
  set net $source
  set cells {}
  set index 0
  foreach master $masters {
    set name ${lane}_clock_delay_$index
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set next [odb::dbNet_create $block ${name}_net]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $next
    $cell setLocation $x [expr {$y + ($index + 1) * $row_height}]
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set net $next
    incr index
  }
  connect_pin $port_buffer_pin $net
  return $cells
}

proc remove_element {cells} {
  global block
  set first [[[lindex $cells 0] findITerm A] getNet]
  set last [[[lindex $cells end] findITerm Y] getNet]
  foreach iterm [$last getITerms] {
    if {[$iterm isInputSignal]} {
      connect_pin $iterm $first
    }
  }
  foreach cell $cells {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

set lane_delay_choices {}
foreach first $lane_delay_cells {
  lappend lane_delay_choices [list $first]
  foreach second $lane_delay_cells {
    lappend lane_delay_choices [list $first $second]
  }
}

set sta_crpr_enabled 0
set lane_index 0
set elements {}
foreach lane $lane_instances {
  set ports [lane_ports $lane_index]
  lassign [window_slacks $ports] bare_setup bare_hold
  set best ""
  foreach choice $lane_delay_choices {
    set cells [build_element $lane $choice]
    estimate_parasitics -placement
    lassign [window_slacks $ports] setup hold
    remove_element $cells
    if {$best eq "" || min($setup, $hold) > min($best_setup, $best_hold)} {
      set best $choice
      set best_setup $setup
      set best_hold $hold
    }
  }
  puts [format "%s: without an element setup %.1f ps, hold %.1f ps; element %s: setup %.1f ps, hold %.1f ps" \
    $lane $bare_setup $bare_hold $best $best_setup $best_hold]
  lappend elements {*}[build_element $lane $best]
  incr lane_index
}

set sta_crpr_enabled 1

detailed_placement
foreach cell $elements {
  $cell setPlacementStatus FIRM
  $cell setDoNotTouch 1
  [[$cell findITerm Y] getNet] setDoNotTouch 1
}
global_connect
estimate_parasitics -placement
