# LIBRARIES
set design_top     vla_top
set level_dir      top
set vt_list        {R L SL}
set corner_tag     SS
set macro_masters  {fakeram_256x64}
set block_lefs     {build/vla_partition/vla_partition.lef}
set block_libs     {build/vla_partition/vla_partition_CORNER.lib}
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# FLOORPLAN
# The channel of 44 rows keeps the die on whole rows and sites and the pins
# of the north copies on the M4 tracks.
set channel_height 11.88
set frozen_side    273.24           ;# um, fixed at RTL freeze
set m4_track_offset 0.036
set site_name      asap7sc7p5t

# Partition copies: orientation, then the die corner that holds them.
set partitions {
    u_part_nw {R0   left  top}
    u_part_ne {MY   right top}
    u_part_sw {MX   left  bottom}
    u_part_se {R180 right bottom}
}

# Keep-out of the process and temperature monitor: its size, how far its
# east edge lies west of the vertical centreline, and where its centre lies
# below the north edge as a share of the height.
set keepout_size   15.0
set keepout_offset 5.0
set keepout_depth  0.25
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Shared macros in two stacks on the east side of the spine, slices 0 and 1
# in the north stack and 2 and 3 in the south. Each pair holds both banks of
# one slice, bank 0 west and turned MY so that its pins face bank 1.
set macro_pattern  {u_shared_mem[./]u_bank([01])_slice([0-3])[./]}
set macro_channel  5.184            ;# between the pins of a pair
set macro_pair_gap 4.32             ;# between the pairs of a stack
set macro_edge_gap 4.32             ;# to the port edge of the east partitions
set macro_halo     {1.08 1.08}
set macro_x_grid   0.054

# Pins by edge. North and south pins lie within the spine and west pins in
# the mouth of the channel, because no layer below M7 crosses a partition.
set pin_groups {
    north {bundle_* flag_* core_clk core_rst_n}        top
    south {s_axis_* m_axis_*}                           bottom
    west  {ring_* scan_* test_mode}                     left
}
set pin_layers_h   {M4 M6}
set pin_layers_v   {M5 M7}
set pin_spacing    2                ;# tracks
set pin_strap_clearance 0.12        ;# um from a strap edge to the nearest pin

# POWER
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25.0
set rail_width     0.018
set m5_width       0.120
set m5_pitch       4.32
set m5_offset      1.08
set m6_width       0.288
set m6_pitch       4.32
set m6_offset      2.16
set m7_width       0.544            ;# under the 640 nm that M7 allows
set m7_pitch       10.8
set m7_offset      5.4
set m8_width       1.6
set m8_pitch       10.8             ;# at 21.6 the top dropped 2.5%, over its 2%
set m8_offset      5.4
set m9_width       1.6
set m9_pitch       10.8
set m9_offset      5.4
set m6_cut_pitch   {0.34 0.08}      ;# V6 cuts 45 nm apart, as the deck wants
set m9_cut_pitch   0.114            ;# closer V8 cuts fail the GDS wire check
set supply_pin_layer M9
set signal_layers  M2-M7
set clock_layers   M4-M7

# SCAN
# Chains 0 to 31 run through the partitions, 8p to 8p+7 through copy p.
set scan_chains    {core_clk {32 33 34 35 36 37 38} ring_clk {39}}
set scan_partitions {u_part_nw 0 u_part_ne 8 u_part_sw 16 u_part_se 24}
set partition_chains 8
set scan_start     left
set scan_chain_max 600
set scan_flop      {^DFFHQNx([1-4])_ASAP7_75t_(R|L|SL)$}
set scan_twin      {SDFHx\1_ASAP7_75t_\2}
set scan_master    {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$}
set scan_enable    scan_en
set test_ports     {scan_en test_mode}
set scan_in_port   scan_in
set scan_out_port  scan_out
set sync_pattern   {[./](first|second)_stage\$}

# PLACEMENT
set place_density  0.62
set place_seed     1
# The top's port buffers go to their pins, so that its hand-off timing model
# agrees with its routed timing at the boundary (flow/6_place.tcl).
set port_buffers_at_pins 1

# SPARE CELLS
set spare_spine_bands  7
set spare_mouth_inset  15.0         ;# um from the west edge, in the channel
set spare_reach_groups 0
set spare_reach_limit  45.0         ;# um, Manhattan, from every logic cell

# CLOCK TREE
# The partitions' clock pins are sinks with the insertion delay of their
# timing views, so the tree reaches them that much ahead of the spine
# registers. The shared macros come off the tree before it is built.
set clock_wire_layer M5
set clock_buffers  {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root     BUFx16f_ASAP7_75t_L
set clock_max_skew 25               ;# ps, port registers within 30 of the mean
set clock_max_slew 45               ;# ps at the slow corner, 60 allowed at typical
set clock_port     core_clk
set macro_clock_pin clk
set macro_clock_gate ICGx1_ASAP7_75t_R
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_levels 1            ;# tree levels above the nearest leaf where the search for a tap starts
set macro_stacks   {north {0 1} south {2 3}}
set macro_clock_lead 12             ;# ps ahead of the mean register arrival, fast corner
set macro_clock_tolerance 4         ;# ps
set macro_clock_delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set macro_clock_max_delays 3
# A stack whose nearest leaf sits deep in the tree needs a tap five levels up
# to lead by 12 ps, so six levels are tried.
set macro_clock_climb 6            ;# levels above the first tap that are tried

# REPAIR
set setup_margin   10               ;# ps
set hold_margin    10               ;# ps, as in the partition
set extracted_hold_margin 5         ;# ps, on the routed parasitics, within about 1 ps of sign-off
set port_buffer    BUFx2_ASAP7_75t_R
set test_reset_ports {core_rst_n ring_rst_n}
set reset_delay_cell BUFx2_ASAP7_75t_R
set reset_delay_stages 5             ;# about 60 ps at the fast corner, where removal missed by 23 without them

# ROUTING
set route_adjustment 0.25           ;# capacity held back on M2 to M7 for the router
# Over the shared macros M6 is the only horizontal layer, and no cell pin
# needs its tracks there, so less of it is held back.
set route_layer_adjustments {M6 0.15}
set fill_masters   {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules rcx_patterns.rules
