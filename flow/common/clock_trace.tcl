# The one input pin of a buffer or inverter, or "" for any other cell
proc only_input {inst} {
  set inputs {}
  foreach candidate [$inst getITerms] {
    if {[$candidate isInputSignal]} {
      lappend inputs $candidate
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Clock port that a register pin is reached from, through buffers and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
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
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [only_input $inst]
      if {$iterm eq ""} {
        return ""
      }
    }
  }
  return ""
}
