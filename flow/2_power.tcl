source flow/load.tcl
load_design 1_floorplan
read_constraints

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source flow/$level_dir/power.tcl
pdngen
check_supplies

report_design_area
save_stage 2_power
