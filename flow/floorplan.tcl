source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/$block_name/setup.tcl
source $flow_dir/scan.tcl

load_libraries
read_verilog $build/synth.v
link_design $block_name
read_constraints func
restrict_cells

scan_replace
source $flow_dir/$block_name/floorplan.tcl

report_design_area
save_stage floorplan
