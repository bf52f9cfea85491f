# a buffer added to partition 5 after extraction, so its nets carry no parasitics
set pin [lindex [get_pins u_port5/*/D] 0]
set net [get_nets -of_objects $pin]
disconnect_pin $net $pin
make_instance u_port5/unextracted_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
make_net u_port5/unextracted_net
connect_pin $net u_port5/unextracted_buffer/A
connect_pin u_port5/unextracted_net u_port5/unextracted_buffer/Y
connect_pin u_port5/unextracted_net $pin
