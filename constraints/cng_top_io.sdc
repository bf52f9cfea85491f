source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] cng_common.sdc]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_side [at_mean_arrival core_clk]
set ring_side [at_mean_arrival ring_clk]

# core_clk, west edge
set descriptors_in [get_ports {deq_valid_* deq_desc_*}]
set_input_delay {*}$core_side -max 425 $descriptors_in
set_input_delay {*}$core_side -min 0 $descriptors_in

# core_clk, east edge
set descriptors_out [get_ports {fwd_valid_* fwd_desc_* fwd_mark_* fwd_telem_*}]
set_output_delay {*}$core_side -max 375 $descriptors_out
set_output_delay {*}$core_side -min 0 $descriptors_out
set_input_delay {*}$core_side -max 470 [get_ports fb_ready]
set_input_delay {*}$core_side -min 0 [get_ports fb_ready]
set_output_delay {*}$core_side -max 470 [get_ports {fb_valid fb_desc[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {fb_valid fb_desc[*]}]

# Each partition ties the type field of its feedback (fb_desc[3:0], 0x1) to
# constants, so its timing view has no arc there and the hub's FIFO entries
# for it are held at that value.
set_case_analysis 1 [get_pins {u_port*/fb_desc[0]}]
set_case_analysis 0 [get_pins {u_port*/fb_desc[1] u_port*/fb_desc[2] u_port*/fb_desc[3]}]

# ring_clk, north edge
set_input_delay {*}$ring_side -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_side -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_side -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan, north edge
# Chains 0 to 2 shift on core_clk and chain 3 on ring_clk. Outside shift the
# ports are ordinary pins of their clock, held like the feedback port.
set scan_budget [expr {$sdc_mode eq "shift" ? 2500 : 470}]
set ring_scan_budget [expr {$sdc_mode eq "shift" ? 2500 : 5000}]
set_input_delay {*}$core_side -max $scan_budget [get_ports {scan_in_0 scan_in_1 scan_in_2}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in_0 scan_in_1 scan_in_2}]
set_output_delay {*}$core_side -max $scan_budget [get_ports {scan_out_0 scan_out_1 scan_out_2}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out_0 scan_out_1 scan_out_2}]
set_input_delay {*}$ring_side -max $ring_scan_budget [get_ports scan_in_3]
set_input_delay {*}$ring_side -min 0 [get_ports scan_in_3]
set_output_delay {*}$ring_side -max $ring_scan_budget [get_ports scan_out_3]
set_output_delay {*}$ring_side -min 0 [get_ports scan_out_3]

# resets, west edge
# Both resets are asserted asynchronously and released through the hub's
# reset synchronizers, so each port needs only a bound of one period of its
# own clock to the synchronizer.
set_input_delay {*}$core_side 0 [get_ports core_rst_n]
set_input_delay {*}$ring_side 0 [get_ports ring_rst_n]
# core_rst_n reaches only its synchronizer, bounded as above
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# ring_rst_n reaches only its synchronizer, bounded as above
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# the synchronizer takes the removal risk of an asynchronous assertion
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

