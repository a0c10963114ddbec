include = "signoff/vla_partition.limits.toml"
name = "vla_partition-eco1"
design = "eco/eco1/vla_partition.json"

[files]
synth = "build/eco1/vla_partition/synth.v"
def = "build/eco1/vla_partition/final.def"
gds = "build/eco1/vla_partition/vla_partition.gds"

# ECO 1 starts from release 1.0's final database as make rebuilds it.
[frozen]
start = "build/vla_partition/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO 1 TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/vla_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vla_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/fakeram_256x64.v"]

# The plan's split: 30% of the period inside the partition, 70% at the top.
[[timing.port]]
name = ["core_rst_n", "bundle_*", "shuffle_*", "shared_*", "flag_out", "config_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]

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
files = ["build/eco1/src/tb/vla_partition_tb.sv"]
plusargs = ["+seed=1"]

# OWN CHECKS SEEN TO FAIL
# The commands keep the ECO's layout from being remade, because the copy
# holds only its DEF.
[[fault]]
name = "macro_pair_off_edge"
build = "python3 tests/faults/move_macros.py build/eco1/vla_partition/final.def 'u_bank[01]_half1[.]u_macro$' 2160"
command = "make -o build/eco1/vla_partition/final.def eco1-check-floorplan-vla_partition"
says = "FAIL  pair 1 flush with the outer edge"
needs = ["build/eco1/vla_partition/final.def"]

# The scan-shift netlist is removed so that it is written again from the
# planted DEF.
[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/swap_scan_inputs.py build/eco1/vla_partition/9_eco.def && rm -f build/eco1/scan_shift/vla_partition.v"
command = "make -o build/eco1/vla_partition/9_eco.odb -o build/scan_shift/vla_partition.chains -o build/scan_shift/cells.v eco1-scan-shift-partition"
says = "scan shift vla_partition: FAIL"
needs = ["build/eco1/vla_partition/9_eco.def", "build/eco1/scan_shift/vla_partition.v", "build/eco1/scan_shift/vla_partition.chains", "build/eco1/scan_shift/cells.v", "build/scan_shift/vla_partition.chains", "build/scan_shift/cells.v"]
