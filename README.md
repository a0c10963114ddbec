# Dillweed-VLA

Dillweed-VLA is the 16-lane vector datapath of a camera SoC's vision processor, on ASAP7 at
900 MHz. It takes one decoded move bundle per cycle from the scalar sequencer on a 96-bit
valid/ready link, runs it in lock step on four hardened partitions of four 16-bit lanes (register
bank, ALU, 16x16 multiply-accumulate, vectoring CORDIC and a local memory), and returns a 16-bit
lane-flag word. A central spine holds the bundle transport, a 16-by-16 shuffle crossbar and a
shared memory of 512 rows of 256 bits, filled and drained by two 256-bit AXI4-Stream ports.
Configuration arrives on the chip's register ring. The design has 24 fakeram_256x64 macros.

![Routed top level, drawn from its signed-off GDS (run F1, commit 23f576d)](doc/images/vla_top_routed.png)

The routed top level, drawn by `make pictures` from its GDS with the four routed partitions merged
in. M1 to M7 are drawn, and the M8 and M9 supply mesh is left out. White outlines mark the
partitions and the fakeram_256x64 macros, which have no layout. The spine between the partitions
holds the transport, the shuffle and two stacks of four shared macros, and the red square is the
monitor keep-out. The routed partition is in `doc/images/vla_partition_routed.png`.

## Status

One `make signoff` from a clean checkout with an empty build folder, at commit 23f576d, gives
`SIGNOFF PASS vla_partition` and `SIGNOFF PASS vla_top`, and every own check passes: flat timing
at both corners, scan shift through all 8 partition and 40 top chains, the four-state reset
simulation, the floorplan checks, the SLVT and IR-sum check and the memory table (run F1 in
`runs/runs.rst`, 49 min 10 s, excerpts in `runs/signoff/`). Figures that involve the
fakeram_256x64 macro rest on its typical-only view and are estimates.

Open points, each with its record in `runs/runs.rst`:

* The partition's global route leaves 1 track over the router's adjusted capacity on one M4 edge
  (the top's ends with none). Detailed route is clean at both levels.
* The surviving CORDIC mutant is proved equivalent at the CORDIC's ports. At the partition's ports
  the equivalence checker gave no answer.
* The top's timing model agrees with its routed timing within 0.9 ps on the router's extraction,
  and reads up to 24 ps more setup than sign-off's parasitics give on the ring inputs.
* DRC runs on the windows that the sign-off command samples on ASAP7.

The RTL is frozen at commit 62fa959. The outline is frozen too: the partition is 95.742 x
130.68 um (12,511.6 um2) and the top 273.24 um square (74,660.1 um2), derived in the
specification's Floorplan section.

## Targets and results

Every figure below comes from run F1 (`make signoff` at commit 23f576d) unless the row names
another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner with OCV | 900 MHz (1.111 ns) | partition: setup +16.1 ps (SS), hold +11.3 ps (FF); top: setup +76.7 ps (SS), hold +6.4 ps (FF) | F1, sign-off of each level |
| Flat timing across the hierarchy | no negative slack on any path | setup +35.3 ps (SS), hold +6.4 ps (FF), every path class judged | F1, `make flat-timing` |
| Bundles per cycle | at least 1 | 1.000 | F1, bench `test=workload` |
| Shuffles per cycle | at least 1 | 1.000 | F1, bench `test=workload` |
| CORDIC results per cycle | at least 4 | 4.000 | F1, bench `test=workload` |
| Local load, shared load, shuffle latency | at most 5 cycles | 5, 5, 5 (T0 to the register bank write, with both streams at full rate) | F1, top bench `test=latency` seed 1, figures `bench_local_load_latency`, `bench_shared_load_latency`, `bench_shuffle_latency`; the same in the gate-level runs |
| Partition utilization | 54% | 53.8% placed | F1, floorplan check |
| Partition outline | at most 12,512 um2 | 12,511.6 um2 | F1, sign-off goal |
| Top outline | square, at most 74,661 um2 | 273.24 x 273.24 um, 74,660.1 um2 | F1, sign-off goal |
| Channel between partitions | at most 12 um | 11.88 um | F1, floorplan check |
| SLVT share | at most 32% per level | 5.1% partition, 0.1% top | F1, `make check-levels` |
| Partition cells | planned 27,000 (limit 54,000) | 24,157 | F1, synthesis |
| Top cells | planned 13,000 (limit 26,000) | 13,108 | F1, synthesis |
| Partition static IR drop | at most 1.0% per rail (the partition's share of 3%) | 0.53% | F1, partition sign-off |
| Top static IR drop | at most 2.0% per rail (the top's share) | 1.14% | F1, top sign-off |
| Both levels' IR drop together | at most 3% per rail | 1.67% | F1, `make check-levels` |
| DRC, LVS | no violation beyond a stock block's | clean at both levels (DRC on 36 of 140 and 157 of 784 windows) | F1, sign-off of each level |
| Global route overflow | none at either level | partition 1 track on M4, top none | F1, route stage logs |
| Workload power | | partition 24.2 mW, top with partitions 137.0 mW | F1, sign-off of each level |
| Hand-off views | every view built and read back | both levels, model within 0.9 ps of the routed timing | `make handoff` at ab1e407, on the top layout before the closure work |

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench, coverage and mutant
checks on the top's bench, the partition's flow through placement with its floorplan check, the
proof that the placed partition's netlist equals the RTL, and the early sign-off of both levels.

Every deliverable rebuilds from a checkout:

| Deliverable | Command | Result |
| --- | --- | --- |
| Netlists of both levels | `make synth` | `build/<level>/synth.v` |
| Both levels to GDS, through the post-route ECO stage | `make gds-partition gds-top` | `build/<level>/final.def`, `<level>.gds` |
| Sign-off of both levels and every own check | `make signoff` | `build/signoff/<level>/`, `build/flat_timing/`, `build/memory_table/` |
| Release bars | `make signoff SIGNOFF_OPTIONS=--release` | as above |
| Hand-off views | `make handoff` | `build/handoff/<level>/` |
| Memory table | `make memory-table-doc` | the tables of `doc/memory_table.rst` |
| Pictures | `make pictures` | `doc/images/<level>_routed.png` |
| Reference model self-test | `python3 model/test_model.py` | |
| Equivalence, synthesized and placed | `make equivalence`, `make equivalence-placed-partition` | |

`make signoff` runs both levels' flows, the placement checks of each level ahead of its whole
sign-off run, both runs one after the other, flat timing, the SLVT and IR-sum check and the memory
table. It takes about 50 minutes on 15 cores and most of 48 GB.

Required tools: the machine's `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, OpenROAD with its OpenSTA,
Verilator, KLayout, ImageMagick (pictures only), Python 3 and GNU make. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/cases/`, `tests/faults/` | the testbenches, the memory and clock-gate models, the generated cases and the planted faults of the own checks |
| `model/` | the reference model and the case generator |
| `constraints/` | SDC of each level and mode |
| `flow/` | the layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, flat timing, levels, memory table), the hand-off checks and the pictures |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, workload, integration notes, memory table |
| `runs/` | the table of runs and their records |
