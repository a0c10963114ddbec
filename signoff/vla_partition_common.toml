# vla_partition's configuration apart from its limits and name, shared by release 3.0's and
# release 3.1's configurations and by their kernel-window power runs.
design = "designs/vla_partition.json"

[files]
synth = "build/vla_partition/synth.v"
def = "build/vla_partition/final.def"
gds = "build/vla_partition/vla_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/vla_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vla_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# The plan's split at 1 GHz: 35% of the period inside the partition, 65% at the
# top (the specification's Speed grade 1 GHz section).
[[timing.port]]
name = ["core_rst_n", "bundle_*", "shuffle_*", "shared_*", "flag_out", "config_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL leaves scan_in unread and scan_out low"

# The partition's own output ports in every cycle, which the top's bench reads only where the
# top uses them.
[[extra_bench]]
top = "vla_partition_tb"
files = ["tb/vla_partition_tb.sv"]
plusargs = ["+seed=1"]

# A core reset in the middle of Sobel traffic, in each phase of the kernel's
# four-bundle group, with every result register and the accumulator read in
# the first bundle after it. Local stores and loads of one row in every
# width and bank with stall slots between them, and a store that 0 to 45 idle
# edges follow before a reset, with the other pixel and the other bank's row
# read back.
[[extra_bench]]
top = "vla_partition_reset_tb"
files = ["tb/vla_reset_traffic_pkg.sv", "tb/vla_partition_reset_tb.sv"]
plusargs = ["+seed=1"]

# OWN CHECKS SEEN TO FAIL
# The commands keep the placement stages from being remade, because the copy
# holds only their DEF.
[[fault]]
name = "macro_pair_off_edge"
build = "python3 tests/faults/move_macros.py build/vla_partition/6_place.def 'u_bank[01]_half1[.]u_macro$' 2160"
command = "make -o build/vla_partition/6_place.odb check-floorplan-vla_partition"
says = "FAIL  pair 1 flush with the outer edge"
needs = ["build/vla_partition/6_place.def"]

# One spare input leaves its group's tie for a net of logic cells.
[[fault]]
name = "spare_input_on_logic"
build = "python3 tests/faults/spare_input_on_logic.py build/vla_partition/6_place.def spare_lane2_mac_nand2_1 A"
command = "make -o build/vla_partition/6_place.odb check-floorplan-vla_partition"
says = "FAIL  every free spare input on its group's tie net"
needs = ["build/vla_partition/6_place.def", "build/vla_partition/reports/6_place.spares"]

# The scan-shift netlist is removed so that it is written again from the
# planted DEF.
[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/swap_scan_inputs.py build/vla_partition/6_place.def && rm -f build/scan_shift/vla_partition.v"
command = "make -o build/vla_partition/6_place.odb scan-shift-partition"
says = "scan shift vla_partition: FAIL"
needs = ["build/vla_partition/6_place.def", "build/scan_shift/vla_partition.v", "build/scan_shift/cells.v"]

# The MAC accumulator keeps its value through the core reset.
[[fault]]
name = "mac_accumulator_reset_lost"
patch = "tests/faults/mac_accumulator_reset_lost.patch"
command = "make reset-traffic"
says = "reset traffic vla_partition: FAIL"

# A local store waits again for the next edge that advances.
[[fault]]
name = "local_store_waits"
patch = "tests/faults/local_store_waits.patch"
command = "make reset-traffic"
says = "reset traffic vla_partition: FAIL"
