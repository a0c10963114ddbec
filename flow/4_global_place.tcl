source flow/load.tcl
load_design 3_scan_swap
read_constraints

# FIRST PLACEMENT
# Wire length alone, only to give the scan chains their order.
global_placement -density $place_density -random_seed $place_seed

save_stage 4_global_place
