source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] cng_common.sdc]

# ports
# Views for the top are written without the clock drivers, which the timing
# model would otherwise count into every arc.
if {[info exists view_model] && $view_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set core_side [at_mean_arrival core_clk]
set ring_side [at_mean_arrival ring_clk]

# core_clk, west edge, 425 ps at the top and 40 ps for its channel buffer
set_input_delay {*}$core_side -max 465 [get_ports {deq_valid deq_desc[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {deq_valid deq_desc[*]}]

# core_clk, east edge
set_output_delay {*}$core_side -max 415 [get_ports {fwd_valid fwd_desc[*] fwd_mark fwd_telem[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {fwd_valid fwd_desc[*] fwd_mark fwd_telem[*]}]

# core_clk, face edge
# Face-edge inputs come from hub registers, whose clocks the top balances
# to the partitions' mean, so none arrives before a register's clock to
# output at FF less the hub's spread.
set face_inputs [get_ports {core_rst fb_credit tod_ns[*] port_index[*]}]
set face_outputs [get_ports {fb_valid fb_desc[*]}]
set face_input_min 15
set_input_delay {*}$core_side -max 550 $face_inputs
set_input_delay {*}$core_side -min $face_input_min $face_inputs
set_output_delay {*}$core_side -max 550 $face_outputs
set_output_delay {*}$core_side -min 0 $face_outputs

# ring_clk, face edge
set ring_inputs [get_ports {ring_rst ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_side -max 5000 $ring_inputs
set_input_delay {*}$ring_side -min $face_input_min $ring_inputs
set_output_delay {*}$ring_side -max 5000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# scan, face edge
# Chains 0 to 2 shift on core_clk and chain 3 on ring_clk. Outside shift the
# ports are ordinary face-edge pins of their clock.
set scan_budget [expr {$sdc_mode eq "shift" ? 2500 : 550}]
set ring_scan_budget [expr {$sdc_mode eq "shift" ? 2500 : 5000}]
set_input_delay {*}$core_side -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_side -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring_side -max $ring_scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_side -max $ring_scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[3]}]

# clock crossings
# port_index is a strap tied at the top and never toggles, so its paths into
# the ring domain get a whole ring period in place of the crossing bound
set_max_delay -ignore_clock_latency $ring_period -from [get_ports {port_index[*]}] -to [get_clocks ring_clk]

# derates
# The SRAM model is typical only, so its own arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
