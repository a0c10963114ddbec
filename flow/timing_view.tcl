source flow/load.tcl
load_design 6_place

# One corner is loaded in each session. With several, every view would get
# the slow corner's clock-to-output and hide hold misses at the top. The
# driving cells stay out of the view, or every arc would carry the driver's
# delay.
set corner $::env(CORNER)
set ::skip_driving_cell 1
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${design_top}_$corner $build/${design_top}_$corner.lib
