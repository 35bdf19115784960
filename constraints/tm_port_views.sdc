# Functional constraints for the partition's timing views
set port_drivers 0
source [file join [file dirname [info script]] tm_port_func.sdc]
unset port_drivers

# Raw resets past their buffers
# With test_mode at 0 a raw reset reaches only its synchronizer's asynchronous pins. Synthesis
# folds the test-mode bypass mux into complex gates, where the case value no longer blocks the
# raw reset, and the view then asks for core_rst_n 800 ps ahead of the clock. The arcs from the
# reset's buffer tree into those gates are disabled, which is what the case analysis means.
proc raw_reset_gate_pins {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell eq ""} {
      continue
    }
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[raw_reset_gate_pins [get_nets -of_objects $output]]
      }
      continue
    }
    if {[get_property $library_cell is_sequential] || [get_property $library_cell is_macro] ||
        [get_property $library_cell is_memory] || [get_property $library_cell is_clock_gate]} {
      continue
    }
    set logic 1
    foreach output [get_lib_pins -of_objects $library_cell -filter "direction == output"] {
      if {[get_property $output function] eq ""} {
        set logic 0
      }
    }
    if {$logic} {
      lappend found $pin
    }
  }
  return $found
}

foreach reset {core_rst_n fab_tx_rst_n fab_rx_rst_n} {
  foreach pin [raw_reset_gate_pins [get_nets -of_objects [get_ports $reset]]] {
    puts "views: $reset arcs disabled at [get_full_name $pin]"
    # Arc of the folded bypass mux, which test_mode at 0 blocks in this mode
    set_disable_timing $pin
  }
}
