source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/thermal_tm/settings.tcl

read_libraries
read_db $::env(FLOW_IN)/thermal_tm.odb
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rows as in the partitions, then M7 to the M8 and M9 mesh under the bumps.
# The V6 and V8 cut pitches keep the via arrays to the deck's cut spacing.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width \
  -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width \
  -pitch $strap_m89_pitch -offset [expr {$strap_m89_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width \
  -pitch $strap_m89_pitch -offset [expr {$strap_m89_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their M4 pins meet the M5 straps that pass over them
define_pdn_grid -name link_macros -macro -cells $link_macro
add_pdn_connect -grid link_macros -layers {M4 M5}
define_pdn_grid -name queue_macros -macro -cells $queue_macro
add_pdn_connect -grid queue_macros -layers {M4 M5}

# Partitions: their M6 pins meet the M7 straps that pass over them
define_pdn_grid -name partitions -macro -cells $partition_cell
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Bumps
# VDD bumps stand on a 50 um lattice and VSS bumps halfway between them, each
# on an M9 strap of its net. Every bump is fed at the M9 straps of its net
# under its pad.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set strap_x {}
foreach net_name {VDD VSS} {
  set xs {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  dict set strap_x $net_name [lsort -real -unique $xs]
}

set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch))}]
set lines [expr {int(floor(($die_height - $bump_pad) / $bump_pitch))}]
set first_x [expr {($die_width - $columns * $bump_pitch) / 2}]
set first_y [expr {($die_height - $lines * $bump_pitch) / 2}]
set sources {VDD {} VSS {}}
set bump_count 0
foreach {net_name shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  for {set column 0} {$column <= $columns} {incr column} {
    for {set line 0} {$line <= $lines} {incr line} {
      set x [expr {$first_x + $shift + $column * $bump_pitch}]
      set y [expr {$first_y + $shift + $line * $bump_pitch}]
      if {$x > $die_width - $bump_pad / 2 || $y > $die_height - $bump_pad / 2} {
        continue
      }
      set nearest ""
      foreach strap [dict get $strap_x $net_name] {
        if {$nearest eq "" || abs($strap - $x) < abs($nearest - $x)} {
          set nearest $strap
        }
      }
      foreach strap [dict get $strap_x $net_name] {
        if {abs($strap - $nearest) <= $bump_pad / 2} {
          foreach dy [list [expr {-$bump_pad / 4}] 0.0 [expr {$bump_pad / 4}]] {
            dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
          }
        }
      }
      incr bump_count
    }
  }
}
set bumps [open $::env(FLOW_OUT)/bumps.toml w]
puts $bumps "\[power\]"
foreach net_name {VDD VSS} {
  puts $bumps "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
}
close $bumps
puts "bumps: $bump_count, feed points: [expr {[llength [dict get $sources VDD]] + [llength [dict get $sources VSS]]}]"

write_db $::env(FLOW_OUT)/thermal_tm.odb
