source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/$block_name/setup.tcl

load_libraries
read_db $build/routed.odb
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
