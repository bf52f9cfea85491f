source [file join [file dirname [info script]] .. .. .. flow cng_port setup.tcl]
set target_utilization 0.60
set max_layer M7
