source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/$block_name/setup.tcl
source $flow_dir/scan.tcl

load_libraries
read_db $build/floorplan.odb
read_constraints func
restrict_cells
set_wire_parasitics

# A first placement without pins orders the scan chains by location and lets
# the io placer put each face-edge pin, scan ports too, next to its logic.
global_placement -skip_io -density $place_density
source $flow_dir/$block_name/scan.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.096
if {[file exists $flow_dir/$block_name/repeaters.tcl]} {
  source $flow_dir/$block_name/repeaters.tcl
}
global_placement -timing_driven -routability_driven -density $place_density

# buffers from scan and timing-driven placement get their supplies
global_connect

estimate_parasitics -placement
report_stage gplace
save_stage gplace
