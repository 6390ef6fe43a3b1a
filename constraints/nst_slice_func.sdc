# clocks
create_clock -name clk -period 952 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# scan_en is low in functional operation, so every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional operation, so resets come from the top's reset pipeline
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have a typical view only, so their own delays get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk inputs
# every input leaves a register of the top, whose part of the path is 40% of the period
set core_inputs [get_ports {rst_n slice_id req_valid req_group req_line req_offset req_port req_slot req_depth burst_credit fill_valid fill_slot fill_line fill_stage drain_credit}]
set_input_delay {*}$core -max 381 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# burst outputs
set burst_outputs [get_ports {burst_valid burst_group burst_line burst_len burst_slot}]
set_output_delay {*}$core -max 381 $burst_outputs
set_output_delay {*}$core -min 0 $burst_outputs

# intake stall
# the top registers the stall next to the slice pins, so its part is a short wire, a buffer and a setup (20% of the period)
set_output_delay {*}$core -max 190 [get_ports req_stall]
set_output_delay {*}$core -min 0 [get_ports req_stall]

# drain records
# the top steers each record into its port choice without another register, so the top takes 60% of the period
# and the slice keeps 351 ps for the drain register, its output buffer and the wire to the south edge
set drain_outputs [get_ports {drain_valid drain_port drain_slot drain_depth drain_offset drain_stage drain_last drain_nodata}]
set_output_delay {*}$core -max 571 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# ring ports
# a ring hop runs from one station's output register to the next station's input register over top wiring only,
# so 40% of the ring period outside the slice leaves ample room on both sides
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data}]
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports
# chains carry no functional data, so they keep the shift split of half the period (chain 15 runs on ring_clk)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 476 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 476 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# ring station crossings
# the request and the held address and data leave the ring side on one edge, and the request takes two clk
# edges to pass its synchronizer, so a bound of one clk period keeps the data ahead of it
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 952
# the acknowledge and the read result leave the clk side on one edge, so they get one ring_clk period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 5000
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the same holds in the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
