# Synthesis of one level: LEVEL OUT_DIR LIB_DIR THREADS RTL_FILES..
lassign $argv level out_dir lib_dir threads
set rtl_files [lrange $argv 4 end]

# Slow corner, low threshold first
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
    }
}

# The macros have typical views only, in ns, so they come after the cells that set the units.
foreach macro {fakeram7_2048x39 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library [list $lef_dir/fakeram7_2048x39.lef $lef_dir/fakeregfile_64x64.lef]

# Cells kept out as in the layout flow. Scan flops are swapped in after the floorplan,
# and DFFHQx4 has no scan twin to swap to. The partition also takes the sizes below x1
# and the x1p5 sizes, as its layout does, which makes room for its spare cells inside
# the frozen outline.
if {$level eq "tm_port"} {
    set_dont_use {SDF* DFFHQx4* DFFL* DHL* DLL*}
} else {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}
}

set_thread_count $threads

# Registers keep the RTL's names and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The partition is hardened on its own, so the top keeps it as an instance
if {$level eq "thermal_tm"} {
    read_rtl -top $level -blackbox tm_port {*}$rtl_files
} else {
    read_rtl -top $level {*}$rtl_files
}
link_design

# Clock gates of the RTL stay, an always-open one too
set gates [get_cells -quiet -hierarchical *u_icg]
puts "clock gates of the RTL: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# The revision field's tie cells stay, each bit's unread one too, so that a bit flips in metal
set ties [get_cells -quiet -hierarchical {*u_tie_high *u_tie_low}]
puts "revision tie cells of the RTL: [llength $ties]"
if {[llength $ties]} {
    set_dont_touch $ties
}

# Reset bypass cells of the RTL stay as written, so that case analysis on test_mode cuts the raw reset
set bypass [get_cells -quiet -hierarchical {*u_reset_mode *u_reset_bypass}]
puts "reset bypass cells of the RTL: [llength $bypass]"
if {[llength $bypass]} {
    set_dont_touch $bypass
}

read_sdc -read_dir [file dirname $env(SIGNOFF_SDC)] constraints/${level}_func.sdc

# Each lane clock leaves through the transmit tree and a clock gate beside its lane registers, which
# layout matches to their clock-to-pin delay. This latency stands for both, so that synthesis does
# not chase the 25 ps window against an ideal clock.
set_clock_latency -source 250 [get_clocks -quiet fab_tx_lane_clk_*]

synthesize -stages $out_dir/stages
report_results > $out_dir/$level.results.txt
write_netlist $out_dir/$level.synth.v

# Worst path of each clock
set paths $out_dir/$level.paths.txt
file delete $paths
foreach clock [all_clocks] {
    report_checks -to $clock >> $paths
}

# Cell count by kind
set counts [dict create flops 0 clock_gates 0 buffers 0 ties 0 macros 0 partitions 0 logic 0]
foreach cell [get_cells *] {
    switch -glob -- [get_property $cell ref_name] {
        DFF* - SDF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
        BUF* - HB* { dict incr counts buffers }
        TIE* { dict incr counts ties }
        fakeram* - fakeregfile* { dict incr counts macros }
        tm_port { dict incr counts partitions }
        default { dict incr counts logic }
    }
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set summary [open $out_dir/$level.cells.txt w]
puts $summary "instances $total"
dict for {kind count} $counts {
    puts $summary "$kind $count"
}
close $summary
report_cell_usage > $out_dir/$level.usage.txt
