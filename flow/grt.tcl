source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl

load_libraries
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints func
timing_repair_constraints
restrict_cells
set_wire_parasitics

global_route_layers
global_route -congestion_report_file $build/grt.congestion.rpt -verbose

# Repair runs on global-route parasitics, and only the nets that
# legalization moves are routed again.
estimate_parasitics -global_routing
report_stage grt_unrepaired
repair_design -slew_margin 15 -cap_margin 10 {*}[wire_limit max_wire_length]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold
global_route -start_incremental
adopt_fenced_cells
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $build/grt.congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage grt
report_hold grt
save_stage grt
