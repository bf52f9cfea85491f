# An ECO round on the detailed router's database, with the block's own
# settings from its eco.tcl, ahead of flow/reroute.tcl.
source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/eco.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl
source $flow_dir/$block_name/eco.tcl

eco_open $build/drouted.odb $build/drouted.spef
report_stage eco_unrepaired
report_hold eco_unrepaired

eco_repair
eco_close

report_stage eco
report_hold eco
save_stage eco_edit
