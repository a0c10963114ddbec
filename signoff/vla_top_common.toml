# vla_top's configuration apart from its limits and name, shared by release 3.0's and
# release 3.1's configurations and by their kernel-window power runs.
design = "design.json"

[vars]
partition_views = "build/vla_partition"

[files]
synth = "build/vla_top/synth.v"
def = "build/vla_top/final.def"
gds = "build/vla_top/vla_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/vla_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vla_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "vla_partition"
lef = "$partition_views/vla_partition.lef"
gds = "$partition_views/vla_partition.gds"
lib = { slow = "$partition_views/vla_partition_slow.lib", typical = "$partition_views/vla_partition_typical.lib", fast = "$partition_views/vla_partition_fast.lib" }

# Shift keeps the functional budgets. The chain ends and the reset pins take
# the ring's 4 ns on the west edge. In func the chain ends carry nothing and
# get a nominal 100 ps.
[[timing.port]]
name = ["bundle_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["flag_*"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "core_rst_n", "ring_rst_n", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL leaves scan_in unread and scan_out low"

[[allow]]
what = "unread_input"
names = ["bundle_data[0]"]
reason = "bit 0 of the bundle is reserved by the sequencer link, and the transport stores bits 95 to 1 only"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous; each reaches only the vla_reset_sync of its own domain and the one that carries it into the other domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode replaces every synchronized reset by its pin, so scan controls the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_sync.second_stage"]
reason = "the core's synchronized reset, read by the ring node as the core's running state through u_ring_node.u_core_state_sync; a core register write is refused while it is low"

# CONFIGURATION, RING TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*config_request*"]
reason = "request toggle of the send engine, synchronized by u_config_cross.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node*config_address*", "u_ring_node*config_data*"]
reason = "held address and data, loaded by the core only when the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*status_acknowledge*"]
reason = "status acknowledge toggle, synchronized by u_config_cross.u_status_sync"

# STATUS, CORE TO RING
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cross*config_acknowledge*", "u_config_cross*status_request*"]
reason = "acknowledge and status request toggles, synchronized by u_ring_node.u_acknowledge_sync and u_ring_node.u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_cross*status_word*"]
reason = "held status word, taken by the ring node only when the synchronized status toggle differs from its acknowledge"

[power]
# The chip's bumps, on a 43.2 um grid per rail over the whole die, land on the
# M9 straps of their rail, VSS's grid shifted 16.2 um from VDD's in both axes.
sources.VDD = [
    ["M9", 21.6, 21.6], ["M9", 64.8, 21.6], ["M9", 108.0, 21.6], ["M9", 151.2, 21.6], ["M9", 194.4, 21.6], ["M9", 237.6, 21.6],
    ["M9", 21.6, 64.8], ["M9", 64.8, 64.8], ["M9", 108.0, 64.8], ["M9", 151.2, 64.8], ["M9", 194.4, 64.8], ["M9", 237.6, 64.8],
    ["M9", 21.6, 108.0], ["M9", 64.8, 108.0], ["M9", 108.0, 108.0], ["M9", 151.2, 108.0], ["M9", 194.4, 108.0], ["M9", 237.6, 108.0],
    ["M9", 21.6, 151.2], ["M9", 64.8, 151.2], ["M9", 108.0, 151.2], ["M9", 151.2, 151.2], ["M9", 194.4, 151.2], ["M9", 237.6, 151.2],
    ["M9", 21.6, 194.4], ["M9", 64.8, 194.4], ["M9", 108.0, 194.4], ["M9", 151.2, 194.4], ["M9", 194.4, 194.4], ["M9", 237.6, 194.4],
    ["M9", 21.6, 237.6], ["M9", 64.8, 237.6], ["M9", 108.0, 237.6], ["M9", 151.2, 237.6], ["M9", 194.4, 237.6], ["M9", 237.6, 237.6],
]
sources.VSS = [
    ["M9", 37.8, 37.8], ["M9", 81.0, 37.8], ["M9", 124.2, 37.8], ["M9", 167.4, 37.8], ["M9", 210.6, 37.8], ["M9", 253.8, 37.8],
    ["M9", 37.8, 81.0], ["M9", 81.0, 81.0], ["M9", 124.2, 81.0], ["M9", 167.4, 81.0], ["M9", 210.6, 81.0], ["M9", 253.8, 81.0],
    ["M9", 37.8, 124.2], ["M9", 81.0, 124.2], ["M9", 124.2, 124.2], ["M9", 167.4, 124.2], ["M9", 210.6, 124.2], ["M9", 253.8, 124.2],
    ["M9", 37.8, 167.4], ["M9", 81.0, 167.4], ["M9", 124.2, 167.4], ["M9", 167.4, 167.4], ["M9", 210.6, 167.4], ["M9", 253.8, 167.4],
    ["M9", 37.8, 210.6], ["M9", 81.0, 210.6], ["M9", 124.2, 210.6], ["M9", 167.4, 210.6], ["M9", 210.6, 210.6], ["M9", 253.8, 210.6],
    ["M9", 37.8, 253.8], ["M9", 81.0, 253.8], ["M9", 124.2, 253.8], ["M9", 167.4, 253.8], ["M9", 210.6, 253.8], ["M9", 253.8, 253.8],
]

# A core reset in the middle of Sobel traffic, in each phase of the kernel's
# four-bundle group, with every result register and the accumulator read in
# the first bundle after it, and a local store in every width with the core
# reset asserted from before its edge to 45 cycles after it, the link idle,
# holding a wait tile or busy.
[[extra_bench]]
top = "vla_reset_tb"
files = ["tb/vla_reset_traffic_pkg.sv", "tb/vla_reset_tb.sv"]
plusargs = ["+seed=1"]

# Writes of in_base and in_limit with no reset, after a tile left released,
# taken or only complete, of one register alone, of the same value, above row
# 255 and around a ring reset, with all 512 shared rows read back. The seed
# sets when the ring reset comes.
[[extra_bench]]
top = "vla_stream_range_tb"
files = ["tb/vla_reset_traffic_pkg.sv", "tb/vla_stream_range_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# OWN CHECKS SEEN TO FAIL
[[fault]]
name = "reset_sync_clear_open"
patch = "tests/faults/reset_sync_clear_open.patch"
command = "make reset-4state"
says = "reset 4-state: FAIL"

# A write of the stream-in range keeps the old next row.
[[fault]]
name = "stream_range_kept"
patch = "tests/faults/stream_range_kept.patch"
command = "make reset-traffic"
says = "reset traffic vla_top_stream_range: FAIL"

# This run empties its own report folder first, so the level checks read the
# partition alone. Its synthesized netlist stands in for the routed one, which
# a copy of the project does not hold.
[[fault]]
name = "ir_drop_raised"
build = "python3 tests/faults/raise_ir_drop.py build/signoff/vla_partition_1ghz_lp/report.json 3.2"
command = "python3 scripts/check_levels.py --report vla_partition=build/signoff/vla_partition_1ghz_lp/report.json"
says = "FAIL  IR drop of the levels together"

[[fault]]
name = "slvt_share_raised"
build = "python3 tests/faults/raise_slvt_share.py build/vla_partition/synth.v"
command = "python3 scripts/check_levels.py --netlist vla_partition=build/vla_partition/synth.v"
says = "FAIL  SLVT share of vla_partition"
needs = ["build/vla_partition/synth.v"]
