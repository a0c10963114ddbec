include = "signoff/vla_partition.limits.toml"
name = "vla_partition-eco2"
design = "eco/eco2/vla_partition.json"

[files]
synth = "build/eco2/vla_partition/synth.v"
def = "build/eco2/vla_partition/final.def"
gds = "build/eco2/vla_partition/vla_partition.gds"

# ECO 2 starts from release 2.0's routed partition as make rebuilds it. It
# reconnects spares that release 2.0 placed, so every cell stays where it is
# and only wires change. It may reroute, on M1 to M6 and their vias, the nets
# whose pins it changes (the spares' inputs and outputs, the tie nets that
# they leave, the result registers' D nets and the decode's inputs); every
# other net keeps its wires, which the ECO stage itself checks.
[frozen]
start = "build/vla_partition/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# ECO 2 TARGETS
# Metal only: no cell added, removed, moved or resized. The rerouted nets are
# at most the plan's count of the nets that the fix touches in four lanes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
model = ["build/eco2/src/tb/fakeram_256x64.v"]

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
files = ["build/eco2/src/tb/vla_partition_tb.sv"]
plusargs = ["+seed=1"]

# OWN CHECKS SEEN TO FAIL
# The commands keep the ECO's layout from being remade, because the copy
# holds only its DEF.
[[fault]]
name = "macro_pair_off_edge"
build = "python3 tests/faults/move_macros.py build/eco2/vla_partition/final.def 'u_bank[01]_half1[.]u_macro$' 2160"
command = "make -o build/eco2/vla_partition/final.def eco2-check-floorplan-vla_partition"
says = "FAIL  pair 1 flush with the outer edge"
needs = ["build/eco2/vla_partition/final.def", "build/eco2/vla_partition/reports/eco2.spares.txt"]

# A free spare's input leaves its tie for a net of logic cells.
[[fault]]
name = "spare_input_on_logic"
build = "python3 tests/faults/spare_input_on_logic.py build/eco2/vla_partition/final.def spare_port4_nand2_1 A"
command = "make -o build/eco2/vla_partition/final.def eco2-check-floorplan-vla_partition"
says = "FAIL  every free spare input on its group's tie net"
needs = ["build/eco2/vla_partition/final.def", "build/eco2/vla_partition/reports/eco2.spares.txt"]

# A spare that the ECO used goes back on its tie with its inputs.
[[fault]]
name = "used_spare_on_tie"
build = "python3 tests/faults/spare_input_on_logic.py build/eco2/vla_partition/final.def spare_lane1_result_or2_1 A --onto-tie"
command = "make -o build/eco2/vla_partition/final.def eco2-check-floorplan-vla_partition"
says = "FAIL  every used spare off its tie on every pin"
needs = ["build/eco2/vla_partition/final.def", "build/eco2/vla_partition/reports/eco2.spares.txt"]

# The scan-shift netlist is removed so that it is written again from the
# planted DEF.
[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/swap_scan_inputs.py build/eco2/vla_partition/9_eco.def && rm -f build/eco2/scan_shift/vla_partition.v"
command = "make -o build/eco2/vla_partition/9_eco.odb -o build/scan_shift/vla_partition.chains -o build/scan_shift/cells.v eco2-scan-shift-partition"
says = "scan shift vla_partition: FAIL"
needs = ["build/eco2/vla_partition/9_eco.def", "build/eco2/scan_shift/vla_partition.v", "build/eco2/scan_shift/vla_partition.chains", "build/eco2/scan_shift/cells.v", "build/scan_shift/vla_partition.chains", "build/scan_shift/cells.v"]
