# Wire parasitics for estimates
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1

# Clock nets run on M5 with wide buffers, not at the platform's average.
set_wire_rc -clock -layer M5
