# LIBRARIES
set design_top     vla_partition
set vt_list        {R L SL}
set corner_tag     SS
set macro_masters  {fakeram_256x64}
set block_lefs     {}
set block_libs     {}
set level_dir      partition
# As in synthesis: scan flops come only from the swap, clock gates only
# from the RTL, and no flop without a scan twin.
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# FLOORPLAN
set frozen_sites     1773           ;# 95.742 um, fixed at RTL freeze
set frozen_rows      484            ;# 130.68 um
set utilization      54.0           ;# placed cells, taps and macros over the core
set placement_growth 0.03           ;# port and repair buffers, share of the cell area
set tap_share        0.0051         ;# taps and end caps, share of the core
set spine_width      80.0
set channel_height   11.88          ;# 44 rows

# M4 tracks sit 36 nm above the die edge in place of 12 nm, and the height is
# 24 nm over a multiple of the 48 nm M4 pitch. The macro pins, flush with the
# outer edge, then lie on tracks, and so do the pins of all four copies at
# the top whatever their mirroring.
set m4_track_offset  0.036
set site_name      asap7sc7p5t
set site_width     0.054
set row_height     0.270
set port_edge      right

# Four local macros as two facing pairs flush with the outer edge.
# Pair j holds both banks of half j, bank 0 west and turned MY so that its
# pins face bank 1 across the channel that holds the bank multiplexer.
set macro_pattern  {u_local_mem[./]u_bank([01])_half([01])[./]}
set macro_channel  6.480            ;# between the pins of a pair
set macro_gap      0.108            ;# between the two pairs, so that they stay apart after snapping
set macro_halo     {1.08 1.08}
set macro_x_grid   0.054

# Pins on the port edge, LEF south half for the data buses
set pin_layers_h   {M4}
set pin_layers_v   {M5}
set pin_spacing    3                ;# tracks, to spread the buses over their half
set pin_groups {
    data    {bundle_* shuffle_* shared_*}   {0.0 0.5}
    control {core_clk core_rst_n flag_* config_* scan_* test_mode} {0.5 1.0}
}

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
set supply_pin_layer M6
set signal_layers  M2-M6
set clock_layers   M4-M6
set abstract_blocked_layers {M1 M2 M3 M4 M5 M6}

# SCAN
set scan_chains    {core_clk {0 1 2 3 4 5 6 7}}
set scan_start     right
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
# The lanes' source multiplexers map to OA332x1, eight inputs on eleven
# sites, and their clusters left the global route over capacity on M2 to
# M3. Four free sites on each side spread their pins; with three, a cluster
# of 124 of them in lane 1 still ended 8 tracks over.
set placement_padding {OA332x1_ASAP7_75t_* 4 4}
set place_seed     1
# The partition's port buffers stay where timing-driven placement puts them:
# its timing views serve only the top's layout, and flat timing of the whole
# block, which reads the routed partitions in their place, checks them.
set port_buffers_at_pins 0

# SPARE CELLS
set spare_port_inset   6.0          ;# um inside the port edge
# Release 3.1's placement leaves a register bank cell 25.6 um from 30 groups,
# so one more group goes where the logic is farthest.
set spare_reach_groups 5
set spare_reach_limit  25.0         ;# um, Manhattan, from every logic cell

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um. The trunk is routed on M5
# and M6 at about 19, so the tree is built against M5.
set clock_wire_layer M5
set clock_buffers  {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root     BUFx16f_ASAP7_75t_L
set clock_max_skew 25               ;# ps, port registers within 30 of the mean
set clock_max_slew 45               ;# ps at the slow corner, 60 allowed at typical
set clock_port     core_clk
set macro_clock_pin clk
set macro_clock_gate ICGx1_ASAP7_75t_R
set macro_clock_buffer BUFx12_ASAP7_75t_L

# REPAIR
set setup_margin   10               ;# ps
set hold_margin    10               ;# ps, flat timing reads hold inside a block 4 to 6 ps worse

# ROUTING
set route_adjustment 0.25           ;# capacity held back on M2 to M6 for the router
set fill_masters   {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules rcx_patterns.rules
