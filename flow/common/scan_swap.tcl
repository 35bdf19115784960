source $::env(FLOW_DIR)/common/platform.tcl
set level $::env(FLOW_LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl

read_libraries
read_db $::env(FLOW_IN)/$level.odb
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Flop swap
# The kit's scan flop SDFH has the function of DFFHQN (QN from D) when SE is
# low, so each flop keeps its size and threshold flavour. The two masters have
# different pin counts, so the flop is made anew under its own name.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] $master_name"
  }
}
global_connect

# Only the reset synchronizers, whose flops have an asynchronous reset, stay plain.
set unexpected 0
foreach entry $plain {
  if {![string match "* DFFASRHQN*" $entry]} {
    puts "no scan twin: $entry"
    incr unexpected
  }
}
puts "scan flops: $swapped, plain flops: [llength $plain]"
if {$unexpected > 0} {
  error "$unexpected flops have no scan twin"
}

write_db $::env(FLOW_OUT)/$level.odb
