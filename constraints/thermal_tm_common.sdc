# Drivers, loads and derates of the top, for both modes

# Port budget procedures (at_mean_arrival), already loaded in the sign-off session
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC)
}

# Port drivers and loads
# The timing views leave the drivers out, because the model would count the buffer into every arc.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
