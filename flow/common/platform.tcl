# ASAP7 views for every stage
set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set vt_flavors {R L SL}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list \
  $platform/lef/fakeram7_2048x39.lef \
  $platform/lef/fakeregfile_64x64.lef]
set block_lefs [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : {}}]

set liberty_files {}
foreach vt $vt_flavors {
  set lib_dir $platform/lib/NLDM
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# The kit's macro views are typical only
lappend liberty_files \
  $platform/lib/NLDM/fakeram7_2048x39.lib \
  $platform/lib/NLDM/fakeregfile_64x64.lib
if {[info exists ::env(FLOW_BLOCK_LIBS)]} {
  lappend liberty_files {*}$::env(FLOW_BLOCK_LIBS)
}

# Cells that no stage may use
# DFFHQx4 has no scan twin. DFFL and SDFL take the falling edge, which the
# design never uses, clock gates come only from the RTL's wrapper, and the
# design has no latches (DHL, DLL). The sizes below x1 and the x1p5 sizes
# are left out as well, unless a level's settings free them (the partition
# from synthesis on, the top from the clock tree on).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG* DHL* DLL*}

proc read_libraries {} {
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs $::block_lefs] {
    read_lef $lef
  }
}
