# Scan chains by location, one clock domain each

source $::env(FLOW_DIR)/common/clock_trace.tcl

# Register that drives a pin, through buffers
proc driving_register {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set iterm [only_input $inst]
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Serpentine order over bands of rows, starting at the north-east corner, of
# points given as {x y value}
proc serpentine_points {points} {
  set count [llength $points]
  if {$count == 0} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set top [tcl::mathfunc::max {*}$ys]
  set band [expr {max(1.0, 2.0 * sqrt(double($width) * $height / $count))}]
  set keyed {}
  foreach point $points {
    lassign $point x y value
    set row [expr {int(($top - $y) / $band)}]
    set along [expr {$row % 2 == 0 ? -$x : $x}]
    lappend keyed [list $row $along $value]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc serpentine {flops} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  return [serpentine_points $points]
}

# Clock gate that a register's clock pin is reached from, or "" for the
# ungated tree
proc clock_gate {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [only_input $inst]
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Serpentine order that keeps the flops behind one clock gate together. A link
# between two gated branches meets their skew, and at FF in shift mode nearly
# every such link needed a hold buffer, where links within a branch needed none.
# Groups follow the serpentine of their centres.
proc gated_serpentine {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [clock_gate [$inst findITerm CLK]] $inst
  }
  set centres {}
  dict for {gate members} $groups {
    set xs {}
    set ys {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
      [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] $gate]
  }
  set ordered {}
  foreach gate [serpentine_points $centres] {
    lappend ordered {*}[serpentine [dict get $groups $gate]]
  }
  return $ordered
}

# Net that a scan input reaches, behind its port buffer if it has one
proc scan_input_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] _} $name]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  while {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set output [[[lindex $loads 0] getInst] getFirstOutput]
    set net [$output getNet]
    set loads [lsearch -all -inline -not [$net getITerms] $output]
  }
  return $net
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Joins the flops in order from scan_in[chain] to scan_out[chain]. The last
# flop takes the place of the constant that drove the output in the netlist,
# and a port buffer in between stays.
proc stitch_chain {block chain flops} {
  set previous [scan_input_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set load $scan_out
  set net [$scan_out getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    set net [$load getNet]
  }
  $load disconnect
  if {$net ne "NULL"} {
    remove_dead_drivers $net
  }
  $load connect $previous
}

# Removes the buffers and tie cells left without loads
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Splits loads into groups of at most size by halving along x and y in turn
proc split_by_place {loads size {axis 0}} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size [expr {1 - $axis}]] \
    [split_by_place [lrange $sorted $half end] $size [expr {1 - $axis}]]]
}

# Drives each group of a net's loads from a buffer at the group's centre, level
# by level, until the net drives no more than fanout loads, or one buffer where
# a port drives it. Repairs leave a port under case analysis as it is, so the
# tree is built here down to its root.
proc buffer_tree {block net master fanout {trunk_master ""}} {
  set level 0
  set trunk {}
  while {1} {
    set driver [$net getFirstOutput]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    set limit [expr {$driver eq "NULL" ? 1 : $fanout}]
    if {[llength $loads] <= $limit} {
      foreach buffer $trunk {
        $buffer setDoNotTouch 1
      }
      return
    }
    set index 0
    foreach group [split_by_place $loads $fanout] {
      set name "[$net getName]_tree_${level}_$index"
      if {$level > 0 && $trunk_master ne ""} {
        set buffer [odb::dbInst_create $block $trunk_master $name]
        lappend trunk $buffer
      } else {
        set buffer [odb::dbInst_create $block $master $name]
      }
      set branch [odb::dbNet_create $block ${name}_net]
      set xs {}
      set ys {}
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      incr index
    }
    incr level
  }
}

# Flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
set clock_of {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set clock_of [$inst getName] [clock_source [$inst findITerm CLK]]
  }
}

set chain_report [open $out/scan_chains.txt w]
foreach clock [lsort -unique [dict values $scan_chains]] {
  set chains {}
  dict for {chain chain_clock} $scan_chains {
    if {$chain_clock eq $clock} {
      lappend chains $chain
    }
  }
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock

  # Several chains of one clock split the flops into columns of equal count
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set share [expr {int(ceil([llength $by_x] / double([llength $chains])))}]
  set first 0
  foreach chain $chains {
    set column {}
    foreach entry [lrange $by_x $first [expr {$first + $share - 1}]] {
      lappend column [lindex $entry 1]
    }
    incr first $share
    set ordered [gated_serpentine $column]

    # A chain must not end on the first stage of a synchronizer, nor on a
    # flop fixed beside its pin, whose output the wire to scan_out would load.
    # The last flop fit to end it is moved to the end.
    set last [expr {[llength $ordered] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set inst [lindex $ordered $index]
      set source [driving_register [$inst findITerm D]]
      if {[$inst getPlacementStatus] ne "FIRM"
          && ($source eq "" || [dict get $clock_of [$source getName]] eq $clock)} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain has no flop fit to end it"
    }
    if {$index != $last} {
      set keep [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      lappend ordered $keep
    }

    stitch_chain $block $chain $ordered
    puts $chain_report "chain $chain clock $clock length [llength $ordered]"
    foreach inst $ordered {
      puts $chain_report "  [$inst getName]"
    }
  }
}
close $chain_report
if {[dict size $domains] > 0} {
  error "scan flops on clocks without a chain: [dict keys $domains]"
}

# Scan enable tree
set scan_enable [scan_input_net $block scan_en]
$scan_enable setDoNotTouch 0
# Above the leaves the tree spans the die. Repairs skip a net under case
# analysis and may shrink its buffers, so a level can take a strong buffer that
# they keep.
set trunk_master ""
if {[info exists scan_enable_trunk_buffer]} {
  set trunk_master [[ord::get_db] findMaster $scan_enable_trunk_buffer]
}
buffer_tree $block $scan_enable [[ord::get_db] findMaster $scan_enable_buffer] $scan_enable_fanout $trunk_master
global_connect
