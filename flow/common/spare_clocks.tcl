# Spare flops on the finished clock tree
#
# The placement stage joins each spare flop to its clock port. Here the flops leave
# that net before the tree is built and join the nearest ungated leaf of the same
# clock after it, so the tree is built and balanced for the design's registers
# alone, and each spare adds one clock pin to a leaf. On fab_tx_clk the tree's top
# level hangs on the lane clocks' pin buffer, whose load sets the lane window.

proc spare_clock_release {block} {
  set released {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set port ""
    foreach bterm [[$clock getNet] getBTerms] {
      set port [$bterm getName]
    }
    if {$port eq ""} {
      error "spares: [$inst getName] is clocked from no port"
    }
    $inst setDoNotTouch 0
    $clock disconnect
    $inst setDoNotTouch 1
    lappend released [list $inst $port]
  }
  puts "spares: [llength $released] spare flops off the clock nets until the tree is built"
  return $released
}

# Leaf nets by clock port: nets that clock a register and are driven by a buffer or
# an inverter of the tree, not by a clock gate, and that no level's script has fixed
# (the lane clocks)
proc spare_clock_leaves {block} {
  set leaves {}
  set seen {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net isDoNotTouch]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set port [clock_source [$inst findITerm CLK]]
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves $port [list $net $x $y]
  }
  return $leaves
}

proc spare_clock_attach {block released} {
  set leaves [spare_clock_leaves $block]
  foreach entry $released {
    lassign $entry inst port
    if {![dict exists $leaves $port]} {
      error "spares: clock $port has no ungated leaf for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf [dict get $leaves $port] {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    $inst setDoNotTouch 0
    [$inst findITerm CLK] connect [lindex $best 0]
    $inst setDoNotTouch 1
  }
  puts "spares: [llength $released] spare flops joined the nearest leaf of their clock"
}
