# Functional constraints for the top's timing views
set port_drivers 0
source [file join [file dirname [info script]] thermal_tm_func.sdc]
unset port_drivers
