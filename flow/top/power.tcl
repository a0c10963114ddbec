# CORE GRID
# Rails and M5 and M6 straps in the spine and the channel, which the
# partitions and macros cut, and the M7 to M9 mesh over the whole die. A via
# stack from M6 straight to M9 leaves M7 pads as wide as the M9 strap, over
# the 640 nm that M7 allows, so M7 has narrow straps of its own under M9.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m9_cut_pitch

# PARTITIONS
# The M7 straps land on the M6 supply pins where they cross them.
define_pdn_grid -name partitions -macro -cells vla_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_cut_pitch

# SHARED MACROS
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary \
    -halo [concat $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
