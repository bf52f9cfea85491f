source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl

# one corner per session, so each view keeps its own clock-to-output
set corner $::env(CORNER)
load_libraries [list $corner]
read_db $build/final.odb
set view_model 1
set ::clock_tree_built 1
read_constraints func
# OpenROAD's extraction stays in the database until its SPEF is read back:
# without that, these views held no wire at all, and the top balanced its hub
# to a partition latency of 156 ps at SS, where the extracted layout gives
# 253 ps (run 017).
# The register latency must move once the wires are in, or the session stops.
set ideal_latency [mean_clock_arrival core_clk]
set_wire_parasitics
extract_parasitics -ext_model_file [extraction_rules]
file mkdir $build/views
write_spef $build/views/$block_name.$corner.spef
read_spef $build/views/$block_name.$corner.spef
if {[mean_clock_arrival core_clk] == $ideal_latency} {
  error "the views' parasitics are not annotated: core_clk latency stays at $ideal_latency ps"
}

write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $build/views/$block_name.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$block_name.lef
}

# The top balances its hub to the partition's mean register latency, which
# the view's clock tree paths (earliest and latest register) do not give.
set file [open $build/views/$block_name.$corner.latency w]
foreach clock {core_clk ring_clk} {
  puts $file [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $file
