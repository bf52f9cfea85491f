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

detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/route.antenna.rpt

# fill after routing: the fill and decap cells carry only their rails
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
