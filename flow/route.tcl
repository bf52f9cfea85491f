source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl

load_libraries
read_db $build/grt.odb
set ::clock_tree_built 1
read_constraints func
restrict_cells
set_wire_parasitics

detailed_route -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/route.antenna.rpt
save_stage routed
