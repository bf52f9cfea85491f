source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/$block_name/setup.tcl

load_libraries
read_db $build/gplace.odb
read_constraints func
restrict_cells
set_wire_parasitics

estimate_parasitics -placement
report_stage gplace_reread

# electrical repair, then timing at the slow corner with both corners loaded
repair_design
adopt_fenced_cells
detailed_placement -max_displacement $legalize_displacement

# Legalizing a repaired netlist can move a cell far where the rows are full,
# so a second round repairs what the first legalization broke.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  adopt_fenced_cells
  detailed_placement -max_displacement $legalize_displacement
}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage placed
report_vt_mix $build/placed.cells.rpt
save_stage placed
