# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# fakeram_256x64 has a typical view alone, so its arcs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode: scan muxes select data and clock gates follow their enables.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
# Timing views are written with skip_driving_cell set to 1, because a view
# would otherwise carry the driver's delay into every arc.
if {![info exists ::skip_driving_cell] || !$::skip_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# BUNDLE
set bundle_inputs [get_ports {bundle_valid bundle_data[*]}]
set_input_delay {*}$core_outside -max 500 $bundle_inputs
set_input_delay {*}$core_outside -min 0 $bundle_inputs
set_output_delay {*}$core_outside -max 500 [get_ports bundle_ready]
set_output_delay {*}$core_outside -min 0 [get_ports bundle_ready]

# FLAGS
set flag_outputs [get_ports {flag_valid flag_word[*]}]
set_output_delay {*}$core_outside -max 500 $flag_outputs
set_output_delay {*}$core_outside -min 0 $flag_outputs

# STREAM IN
set stream_in_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$core_outside -max 550 $stream_in_inputs
set_input_delay {*}$core_outside -min 0 $stream_in_inputs
set_output_delay {*}$core_outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# STREAM OUT
set stream_out_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core_outside -max 450 $stream_out_outputs
set_output_delay {*}$core_outside -min 0 $stream_out_outputs
set_input_delay {*}$core_outside -max 550 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# TEST
# The chain ends carry nothing in this mode and get a nominal 100 ps outside,
# so a stitched chain end never limits the layout. Chain 39 runs through the
# ring registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 100 [get_ports {scan_in[39]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[39]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[39]}]

# RESETS
# The reset pins are asynchronous to both clocks and reach the clear pins of the
# reset synchronizers. One core period bounds those wires.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n ring_rst_n}]
# Release is taken up again by the two synchronizer stages, so removal is not timed.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Configuration crosses as held data behind a synchronized toggle. The core
# loads the held register two core edges after the toggle's first stage, so one
# core period on every ring-to-core wire, toggle included, keeps the data ahead
# of the toggle.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Status crosses back the same way, with the same bound.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between the asynchronous clocks has no meaning at the synchronizers.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Likewise in the status direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
