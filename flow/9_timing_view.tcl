source flow/load.tcl
load_design 9_eco

# One corner is loaded in each session. With several, every view would get
# the slow corner's clock-to-output and hide hold misses at the top. The
# driving cells stay out of the view, or every arc would carry the driver's
# delay. Port budgets follow the built tree.
set corner $::env(CORNER)
set ::clock_tree_built 1
set ::skip_driving_cell 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/$extraction_rules -for_timing
report_checks -path_delay min_max -format end -group_path_count 1 -digits 1
write_timing_model -library_name ${design_top}_$corner $build/${design_top}_$corner.lib
