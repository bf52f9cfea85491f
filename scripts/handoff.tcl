source [file join $::env(PROJECT) flow lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl

set out $::env(OUT)
set step $::env(STEP)
if {$step ni {extract liberty sdc}} {
  error "unknown step $step"
}
set start [clock seconds]

# The top reads the partition's views from the folder that make names, which
# after the kit update is the ECO's partition, never FLOW_BUILD's.
proc load_views {corners} {
  set blocks $::hard_blocks
  set ::hard_blocks {}
  load_libraries $corners
  foreach name $blocks {
    read_lef $::env(PARTITION_VIEWS)/$name.lef
    foreach corner $corners {
      read_liberty -corner $corner $::env(PARTITION_VIEWS)/$name.$corner.lib
    }
  }
}

# parasitics, netlist and abstract
# Each set of extraction rules, the kit's and the kit update's, holds one
# process corner, so one SPEF serves the slow, typical and fast corners alike.
if {$step eq "extract"} {
  load_views {slow fast}
  read_db $build/final.odb
  source $::env(LAYER_RC)
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_clock_layer-$::max_layer
  extract_parasitics -ext_model_file $::env(RULES)
  write_spef $out/$block_name.spef
  write_verilog $out/$block_name.v
  write_abstract_lef -bloat_occupied_layers $out/$block_name.lef
}

# timing model, one corner per session
# The SPEF goes in ahead of the constraints, because their port budgets pick
# the reference register by its clock arrival.
if {$step eq "liberty"} {
  set corner $::env(CORNER)
  load_views [list $corner]
  read_db $build/final.odb
  read_spef $out/$block_name.spef
  set view_model 1
  set ::clock_tree_built 1
  read_constraints func
  write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $out/$block_name.$corner.lib
}

# constraints of one mode, with the port budgets taken at the built tree
if {$step eq "sdc"} {
  set mode $::env(MODE)
  load_views {slow fast}
  read_db $build/final.odb
  read_spef $out/$block_name.spef
  set ::clock_tree_built 1
  read_constraints $mode
  set sdc $out/$block_name.$mode.sdc
  write_sdc -no_timestamp $sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![string match "*set_propagated_clock*" $text]} {
    error "$sdc has no propagated clock"
  }
}

puts "handoff $step [file tail $out]: [expr {[clock seconds] - $start}] s"
