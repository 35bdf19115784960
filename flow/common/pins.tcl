# Pin rows
# Spreads the ports in the given order over one stretch of an edge, each pin
# reaching pin_depth into the die on the layer's tracks.
proc place_pin_row {ports edge from to layer} {
  global pin_depth
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set die_x [expr {[$die xMax] / double($dbu)}]
  set die_y [expr {[$die yMax] / double($dbu)}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    switch $edge {
      south {
        set location [list $along [expr {$pin_depth / 2}]]
        set size [list $width $pin_depth]
      }
      north {
        set location [list $along [expr {$die_y - $pin_depth / 2}]]
        set size [list $width $pin_depth]
      }
      west {
        set location [list [expr {$pin_depth / 2}] $along]
        set size [list $pin_depth $width]
      }
      east {
        set location [list [expr {$die_x - $pin_depth / 2}] $along]
        set size [list $pin_depth $width]
      }
    }
    set location [on_track $layer $edge $location]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Moves a pin centre along its edge onto the nearest track of its layer
proc on_track {layer edge location} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign $location x y
  if {$edge in {south north}} {
    set tracks [$grid getGridX]
    set value [expr {round($x * $dbu)}]
  } else {
    set tracks [$grid getGridY]
    set value [expr {round($y * $dbu)}]
  }
  set nearest [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($nearest - $value)} {
      set nearest $track
    }
  }
  if {$edge in {south north}} {
    return [list [expr {$nearest / double($dbu)}] $y]
  }
  return [list $x [expr {$nearest / double($dbu)}]]
}

# Ports of a bus, lowest bit first, or the one port of that name
proc bus_ports {name} {
  set bits {}
  foreach port [get_ports -quiet ${name}\[*\]] {
    set port_name [get_full_name $port]
    regexp {\[(\d+)\]$} $port_name -> bit
    lappend bits [list $bit $port_name]
  }
  if {[llength $bits] == 0} {
    return [list [get_full_name [get_ports $name]]]
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Fails if a port was left out of every row
proc check_ports_placed {} {
  set unplaced 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      puts "unplaced port [$bterm getName]"
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    error "$unplaced ports have no place"
  }
}
