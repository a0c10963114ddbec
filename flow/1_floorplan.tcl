source flow/load.tcl
load_design netlist
read_constraints
check_constrained

# DIE AND ROWS
source flow/$level_dir/outline.tcl
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_track_offset -y_pitch 0.048

# MACROS AND PINS
source flow/$level_dir/floorplan.tcl
check_macros

save_stage 1_floorplan
