# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# Shift mode: scan muxes select the chains and clock gates are open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
# Timing views are written with skip_driving_cell set to 1, because a view
# would otherwise carry the driver's delay into every arc.
if {![info exists ::skip_driving_cell] || !$::skip_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# The functional ports keep their budgets of the functional period. The chain
# ends keep 30% of the shift period inside and 70% outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# RESET
# core_rst_n comes from the top's reset register and lands in an input register.
set_input_delay {*}$outside -max 650 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# BUNDLE
set bundle_inputs [get_ports {bundle_valid bundle_lane[*]}]
set_input_delay {*}$outside -max 650 $bundle_inputs
set_input_delay {*}$outside -min 0 $bundle_inputs

# SHUFFLE
set_input_delay {*}$outside -max 650 [get_ports {shuffle_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {shuffle_in_data[*]}]
set_output_delay {*}$outside -max 650 [get_ports {shuffle_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {shuffle_out_data[*]}]

# SHARED MEMORY
set_input_delay {*}$outside -max 650 [get_ports {shared_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {shared_in_data[*]}]
set_output_delay {*}$outside -max 650 [get_ports {shared_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {shared_out_data[*]}]

# FLAGS
set_output_delay {*}$outside -max 650 [get_ports {flag_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {flag_out[*]}]

# CONFIGURATION
# The configuration changes only while no bundle is in flight, but these inputs
# land in registers that load on every edge. They keep the full port budget, so
# no exception is needed.
set config_inputs [get_ports {config_mac_shift[*] config_mac_saturate}]
set_input_delay {*}$outside -max 650 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# TEST
set_input_delay {*}$outside -max 7000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 7000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
