# Parasitics of a routed database as SPEF, in a session of its own. Run
# again after extraction in one session, the detailed router counted some
# 650,000 violations on the routed partition, and none without it, so a
# session that routes again does not extract.
source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl

load_libraries
read_db [file join $build $::env(ODB)]
set_wire_parasitics
extract_parasitics -ext_model_file [extraction_rules]
write_spef [file join $build $::env(SPEF)]
