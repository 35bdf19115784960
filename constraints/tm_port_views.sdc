# Functional constraints for the partition's timing views
set port_drivers 0
source [file join [file dirname [info script]] tm_port_func.sdc]
unset port_drivers
