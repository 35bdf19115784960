source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/thermal_tm/settings.tcl

read_libraries
read_physical
read_verilog $::env(FLOW_NETLIST)
link_design thermal_tm
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Blocks by master, in the order of their index
proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      if {![regexp $pattern [$inst getName] -> index]} {
        set index 0
      }
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set partitions [instances_of $partition_cell $partition_pattern]
set link_macros [instances_of $link_macro {(\d+)\D*$}]
if {[llength $partitions] != 4 || [llength $link_macros] != 8} {
  error "expected 4 partitions and 8 link macros, found [llength $partitions] and [llength $link_macros]"
}
set partition_master [$db findMaster $partition_cell]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set macro_master [$db findMaster $link_macro]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Die
# Width: the wider of the partition row and the macro row, with side margins.
# Height: partitions, distribution band, macro row and north band, stacked.
set partition_pitch [snap [expr {$partition_width + $partition_channel}] $outline_step_x]
set channel [expr {$partition_pitch - $partition_width}]
set partition_row [expr {4 * $partition_width + 3 * $channel}]
set macro_row [expr {8 * $macro_width + 4 * $pair_channel + 2 * $pair_gap + $central_column}]
set die_width [expr {ceil((max($partition_row, $macro_row) + 2 * $side_margin) / $outline_step_x) * $outline_step_x}]
# Macros and the die height stay on a 2.16 um step, whole rows and whole M4
# tracks, so that the macro pins sit on tracks.
set row_step 2.16
set macro_y [expr {ceil(($partition_height + $distribution_band) / $row_step) * $row_step}]
set die_height [expr {ceil(($macro_y + $macro_height + $north_band) / $row_step) * $row_step}]
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um" \
  $die_width $die_height $partition_width $partition_height $channel]

# The partitions abut the south edge, but the rows start one row above it.
# A row on the edge puts its rail, and the straps that end on it, 9 to 23 nm
# outside the die, in the die-to-die I/O column.
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $row_height \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Partitions abutting the south edge, below the core's first row, where the
# macro placer would refuse them
set first_x [snap [expr {($die_width - $partition_row) / 2}] $outline_step_x]
set index 0
foreach inst $partitions {
  set x [expr {$first_x + $index * $partition_pitch}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] 0
  $inst setPlacementStatus FIRM
  incr index
}

# Link macros: A0 B0 A1 B1 | column | A2 B2 A3 B3. In each pair the first is
# mirrored, so both pin edges face the channel between them.
set center [expr {$die_width / 2}]
set left [expr {$center - $central_column / 2}]
set right [expr {$center + $central_column / 2}]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set west [expr {$left - 2 * $pair_width - $pair_gap}]
set slots [list \
  $west MY \
  [expr {$west + $macro_width + $pair_channel}] R0 \
  [expr {$west + $pair_width + $pair_gap}] MY \
  [expr {$west + $pair_width + $pair_gap + $macro_width + $pair_channel}] R0 \
  $right MY \
  [expr {$right + $macro_width + $pair_channel}] R0 \
  [expr {$right + $pair_width + $pair_gap}] MY \
  [expr {$right + $pair_width + $pair_gap + $macro_width + $pair_channel}] R0]
foreach inst $link_macros {x orient} $slots {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] $macro_y] \
    -orientation $orient -exact
}

# Head and tail tables in the central column, pin edges facing each other
set queue_master [$db findMaster $queue_macro]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set queue_y [expr {ceil(($macro_y + ($macro_height - $queue_height) / 2) / $row_step) * $row_step}]
foreach {pattern x orient} [list \
    $tail_pattern [expr {$left + $macro_halo}] MY \
    $head_pattern [expr {$right - $macro_halo - $queue_width}] R0] {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $queue_macro && [regexp $pattern [$inst getName]]} {
      lappend matches [$inst getName]
    }
  }
  if {[llength $matches] != 1} {
    error "$pattern names [llength $matches] $queue_macro instances"
  }
  place_macro -macro_name [lindex $matches 0] -location [list [snap $x 0.054] $queue_y] \
    -orientation $orient -exact
}

# Halos and taps
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Distribution band and partition channels
# The partitions block M1 to M6, so below the macro row only the band carries
# horizontal wires, and it takes the column's read data to all four ports. A cap
# on cell density moves other logic out of it, and out of the channels, whose
# cells can leave only through the band.
create_blockage -region [list $core_margin 0 [expr {$die_width - $core_margin}] $macro_y] \
  -max_density $band_density

source $::env(FLOW_DIR)/common/pins.tcl
set inset [expr {$core_margin + 1.0}]

# South edge: each partition's fabric pins carried straight to the die edge
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != 0} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
      place_pin -pin_name [$bterm getName] -layer $edge_pin_layer \
        -location [list $x [expr {[$box dy] / 2.0 / $dbu}]] -pin_size $size
    }
  }
}

# North edge: writes on the west third, read data in the middle third around
# the core clock, read requests to the east
set write_ports {}
foreach name {mc_wr_valid mc_wr_addr mc_wr_data} {
  lappend write_ports {*}[bus_ports $name]
}
set read_data [bus_ports mc_rd_resp_data]
set half [expr {[llength $read_data] / 2}]
set read_ports [concat [bus_ports mc_rd_resp_valid] [bus_ports mc_rd_resp_tag] \
  [lrange $read_data 0 [expr {$half - 1}]] \
  [bus_ports core_clk] \
  [lrange $read_data $half end]]
set request_ports {}
foreach name {mc_rd_valid mc_rd_addr mc_rd_tag} {
  lappend request_ports {*}[bus_ports $name]
}
set third [expr {$die_width / 3}]
place_pin_row $write_ports north $inset [expr {$third - 1.0}] $edge_pin_layer
place_pin_row $read_ports north $third [expr {2 * $third}] $edge_pin_layer
place_pin_row $request_ports north [expr {2 * $third + 1.0}] [expr {$die_width - $inset}] $edge_pin_layer

# Upper west edge: network processor stream, its handshake at the top beside the
# segmenter's cell registers
set stream_ports {}
foreach name {np_tdata np_tkeep np_tuser np_tlast np_tready np_tvalid} {
  lappend stream_ports {*}[bus_ports $name]
}
place_pin_row $stream_ports west $macro_y [expr {$die_height - $inset}] $side_pin_layer

# Upper east edge: APB, scan and the fabric resets
set east_ports {}
foreach name {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
              apb_prdata apb_pready apb_pslverr test_mode scan_en scan_in scan_out} {
  lappend east_ports {*}[bus_ports $name]
}
foreach port [get_ports {fab_tx_rst_n_* fab_rx_rst_n_*}] {
  lappend east_ports [get_full_name $port]
}
place_pin_row $east_ports east $macro_y [expr {$die_height - $inset}] $side_pin_layer

# Core reset on the south edge, in the channel between the first two partitions
# The raw reset must reach the four partitions' reset pins and the top's synchronizer,
# which sits near np_tready in the north-west, within its bound of one period. From this
# channel the farthest of them lies about 250 um away.
set reset_x [expr {$first_x + $partition_width + $channel / 2}]
set reset_width [expr {[[[ord::get_db_tech] findLayer $edge_pin_layer] getWidth] / double($dbu)}]
set reset_location [on_track $edge_pin_layer south [list $reset_x [expr {$pin_depth / 2}]]]
place_pin -pin_name core_rst_n -layer $edge_pin_layer -location $reset_location \
  -pin_size [list $reset_width $pin_depth]

check_ports_placed

write_db $::env(FLOW_OUT)/thermal_tm.odb
