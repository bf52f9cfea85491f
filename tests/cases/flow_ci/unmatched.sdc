source [file join [file dirname [info script]] .. .. .. constraints cng_port_func.sdc]
set_input_delay -clock core_clk -max 100 [get_ports deq_vaild]
