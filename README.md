# Dillweed-VLA

Dillweed-VLA is the 16-lane vector datapath of a camera SoC's vision processor, on ASAP7 at
900 MHz. It takes one decoded move bundle per cycle from the scalar sequencer on a 96-bit
valid/ready link, runs it in lock step on four hardened partitions of four 16-bit lanes (register
bank, ALU, 16x16 multiply-accumulate, vectoring CORDIC and a local memory), and returns a 16-bit
lane-flag word. A central spine holds the bundle transport, a 16-by-16 shuffle crossbar and a
shared memory of 512 rows of 256 bits, filled and drained by two 256-bit AXI4-Stream ports.
Configuration arrives on the chip's register ring. The design has 24 fakeram_256x64 macros, and
from release 2.0 both levels carry spare cells for metal-only fixes.

![Routed top level of release 2.0, which release 2.1 keeps, drawn from its signed-off GDS (run W3, commit 388e90c)](doc/images/vla_top_routed.png)

The routed top level, drawn by `make pictures` from its GDS with the four routed partitions merged
in. M1 to M7 are drawn, and the M8 and M9 supply mesh is left out. White outlines mark the
partitions and the fakeram_256x64 macros, which have no layout. The spine between the partitions
holds the transport, the shuffle and two stacks of four shared macros, and the red square is the
monitor keep-out. The routed partition is in `doc/images/vla_partition_routed.png`, and ECO 2's
spares and wires in lane 0 in `doc/images/vla_partition_eco2_lane0.png`.

## Status

**Release 2.1, tagged v2.1 on commit 05f374c, is release 2.0 with ECO 2: ALU code 15 (absdiff) saturates to
0x7FFF where the distance exceeds 32767.** The fix is made in the partition's metal layers alone,
on release 2.0's routed partition, from the spare cells that release 2.0 placed: 232 spares are
reconnected and 380 nets routed, with every other net held, and no cell is added, removed, moved
or resized. The saturated value is loaded through the scan multiplexer of each lane's ALU result
register, from the ALU subtractors' carries, so that no data input of the register gets a gate
(the specification's ECO 2 section). Release 2.0's RTL and scripts are unchanged, so make still
rebuilds its databases; the RTL, model, bench and case changes are patches in `eco/eco2/` applied
to a copy. The top's layout is release 2.0's byte for byte. In run X2 at commit 3097def,
from a clean checkout with an empty build folder, one `make signoff SIGNOFF_OPTIONS=--record`
(exit 0 in 4,705 s) gives `SIGNOFF PASS vla_partition-eco2` (30 passed, with the frozen table's
figures: no cell added, removed, moved or resized, 362 nets rerouted) and `SIGNOFF PASS
vla_top-eco2` (30 passed), with every own check passed (the proofs of the ECO netlist against the
patched RTL before and after routing and its difference from release 2.0's RTL, flat timing in
both modes at both corners, scan shift through all chains, the four-state reset, the floorplan and
spare checks with the used spares counted, the top's DEF equal to release 2.0's, the SLVT and
IR-sum check, the memory table). The release bars then pass one after the other
(`vla_partition-eco2` 31 passed, `vla_top-eco2` 31 passed, records 21 of 21 and 22 of 22), and `make handoff
handoff-signoff-comparison` passes (SPEF equal to sign-off's, the top's model within 2.0 ps). The
records are in `runs/runs.rst` (ECO 2: saturating absdiff, Release run X2).

**Releases.** The head builds releases 2.0 and 2.1; the earlier ones rebuild from their own commits:

| Release | Tag | Commit | What it is | How it rebuilds | Signed off in |
| --- | --- | --- | --- | --- | --- |
| 1.0 | v1.0 | a536ab9 | the first release | `git checkout a536ab9 && make signoff` | V1: both levels PASS |
| 1.1 | v1.1 | e7dd198 (layout inputs of ebacaa5) | release 1.0 with ECO 1 (saturating abs) made as a patch on its routed partition | `git checkout e7dd198 && make signoff`; `make signoff-release-1.0` there runs release 1.0's configurations | V3: partition PASS, top OPEN on a frozen table that the top's configuration should not have had |
| 1.1.1 | v1.1.1 | 27ae8b8 (layout inputs of c517e76) | release 1.1 with the top's ECO configuration signed off without a frozen table | `git checkout 27ae8b8 && make signoff`, then `signoff run signoff/<level>_eco1.toml --release` a level at a time | V4: both levels PASS, both release bars PASS |
| 2.0 | v2.0 | c29b0fb, run W3's record (layout inputs of 388e90c) | ECO 1 in the RTL, spare cells at both levels, the top's port buffers at their pins | `git checkout v2.0 && make signoff`, then `signoff run signoff/<level>.toml --release -j 8 --out build/signoff/<level>.release` a level at a time, and `make handoff handoff-signoff-comparison` | W3: both levels PASS, both release bars PASS, hand-off comparison passed |
| 2.1 | v2.1 | 05f374c, run X2's record (layout inputs of 3097def; only the picture target changed in `eco/eco2.mk` since) | release 2.0 with ECO 2 (saturating absdiff) in the partition's metal layers, from its spares | `make signoff`, then `signoff run signoff/<level>_eco2.toml --release -j 8 --out build/signoff/<level>_eco2.release` a level at a time, and `make handoff handoff-signoff-comparison`; release 2.0 on the same build: `make signoff-release-2.0` and `make handoff HANDOFF_RELEASE=2.0` | X2: both levels PASS, both release bars PASS, hand-off comparison passed |

Tags are never moved. Each release's own README and `runs/runs.rst` give its figures. Runs W1 and
W2 signed off an earlier layout of release 2.0 (commit c38f542), whose hand-off comparison failed
on the top's `bundle_in` hold (7.7 ps against a tolerance of 5) because a port buffer stood 59 um
from its pin.

Open points, each with its record in `runs/runs.rst`:

* The partition's global route leaves 3 tracks over the router's adjusted capacity on 3 edges at
  its last route, from which detailed routing runs (7 tracks on 7 edges at its first; 1 track in
  release 1.x, where three attempts left it), all among lane 0's logic and none at a spare group.
  Detailed route is clean, and ECO 2's own route adds none. It stands in `signoff/pending`
  (`partition_global_route_overflow`), and no attempt was made on it in releases 2.0 and 2.1. The
  top's last global route leaves none.
* ECO 2 used 211 of the partition's 572 spares. Within 30 um of lanes 1 and 3's result registers
  6 cells that set a bit stay free and none that clears one, so a third fix there of ECO 1's size
  would take groups farther away.
* The surviving CORDIC mutant is proved equivalent at the CORDIC's ports. At the partition's ports
  the equivalence checker gave no answer.
* DRC runs on the windows that the sign-off command samples on ASAP7.
* Release 2.0's own configurations (`make signoff-release-2.0`) were not rerun on this head's
  build in run X2; W3 signed them off on the same release 2.0 databases.

The RTL is frozen at commit eb65053, release 2.0's only RTL change after the freeze at 62fa959;
release 2.1's change is the patch `eco/eco2/1_rtl.patch`.
The outline is frozen too: the partition is 95.742 x 130.68 um (12,511.6 um2) and the top 273.24
um square (74,660.1 um2), derived in the specification's Floorplan section.

## Targets and results

Every figure below comes from run X2 (`make signoff SIGNOFF_OPTIONS=--record` of release 2.1 at
commit 3097def, from a clean checkout, then both release bars and the hand-off) unless the row
names another run. The last column gives release 2.0's figure, from run W3 at commit 388e90c.

| Target | Specification | Release 2.1 | Run | Release 2.0 |
| --- | --- | --- | --- | --- |
| Core clock, slow corner with OCV | 900 MHz (1.111 ns) | partition: setup +12.7 ps (SS), hold +10.8 ps (FF); top: setup +115.1 ps (SS), hold +12.0 ps (FF) | X2, sign-off of each ECO configuration | +10.4, +10.8; +115.1, +12.0 ps |
| Flat timing across the hierarchy | no negative slack on any path | func: setup +35.1 ps (SS), hold +10.8 ps (FF); shift: setup +1375.7 ps (SS), hold +10.8 ps (FF); every path class judged | X2, `make flat-timing` on the ECO runs | +48.2, +10.8; +1375.7, +10.8 ps |
| Bundles per cycle | at least 1 | 1.000 | X2, bench `test=workload` on the patched copy | 1.000 |
| Shuffles per cycle | at least 1 | 1.000 | X2, bench `test=workload` | 1.000 |
| CORDIC results per cycle | at least 4 | 4.000 | X2, bench `test=workload` | 4.000 |
| Local load, shared load, shuffle latency | at most 5 cycles | 5, 5, 5 (T0 to the register bank write, with both streams at full rate) | X2, top bench `test=latency` seed 1 | 5, 5, 5 |
| abs of -32768 | 0x7FFF from release 1.1 | 0x7FFF in all 16 lanes | X2, bench `test=flags` | 0x7FFF |
| absdiff above 32767 | 0x7FFF from release 2.1 | 0x7FFF in all 16 lanes for the eight edge pairs (the interface's ALU table), from a tile and from the immediate; release 2.0's RTL fails the same cases | X2, bench `test=flags` and the partition bench; `make eco2-bench-release-rtl` on the working build | 0xFFFF, 0x8000 (low 16 bits) |
| ECO 2 in the metal layers alone | no cell added, removed, moved or resized; nets rerouted at most the plan's 400 | 0, 0, 0, 0; 362 nets rerouted, every other net's wires unchanged; base layers, placement, clock tree, ports, pins, pin order and outline frozen | X2, frozen check and goals of `vla_partition-eco2` | |
| ECO 2 at the result registers | meets release 2.0's timing | worst setup into D 71.5, 26.7, 35.8, 66.1 ps and into SE 45.5, 48.5, 70.9, 47.2 ps in lanes 0 to 3 (2.0: D 91.8, 45.9, 48.3, 99.5 ps) | X2, ECO stage (router's extraction) | |
| ECO 2 at the top | the top's layout unchanged | the top's DEF equals release 2.0's byte for byte | X2, `make eco2-top-unchanged`, with its planted fault caught in the top's sign-off | |
| Spare cells | about 2% of each level's cells, every logic cell within reach | partition 572 (211 used by ECO 2, 361 free), top 352 (all free); farthest logic cell 21.8 and 39.6 um | X2, floorplan checks | 572 and 352, all free |
| Partition utilization | 54% | 54.4% placed without spares, 54.8% with | W3 (release 2.0's placement, which release 2.1 keeps) | the same |
| Partition outline | at most 12,512 um2 | 12,511.6 um2 | X2, sign-off goal | 12,511.6 um2 |
| Top outline | square, at most 74,661 um2 | 273.24 x 273.24 um, 74,660.1 um2 | X2, sign-off goal | the same |
| Channel between partitions | at most 12 um | 11.88 um | X2, floorplan check | 11.88 um |
| SLVT share | at most 32% per level | 5.6% partition, 0.8% top | X2, `make check-levels` | 5.6%, 0.8% |
| Partition cells | planned 27,000 (limit 54,000) | 25,142 (the patched RTL synthesized anew; the layout holds release 2.0's cells) | X2, synthesis | 24,658 |
| Top cells | planned 13,000 (limit 26,000) | 13,108 | X2, synthesis | 13,108 |
| Partition static IR drop | at most 1.0% per rail (the partition's share of 3%) | 0.52% | X2, partition sign-off | 0.52% |
| Top static IR drop | at most 2.0% per rail (the top's share) | 1.14% | X2, top sign-off | 1.14% |
| Both levels' IR drop together | at most 3% per rail | 1.66% | X2, `make check-levels` | 1.66% |
| DRC, LVS | no violation beyond a stock block's | clean at both levels (DRC on the sampled windows) | X2, sign-off of each level | clean |
| Global route overflow | none at either level | partition 3 tracks on 3 edges (release 2.0's route, not met, in `signoff/pending`), top none; ECO 2's own route adds none | W3, route stage logs; X2, ECO stage | the same |
| Workload power | | partition 24.35 mW, top with partitions 137.49 mW | X2, sign-off of each level | 24.34, 137.44 mW |
| Hand-off views | every view built and read back, model as sign-off within 5 ps | every view built and read back, spare lists of both levels (211 used spares marked), SPEF equal to sign-off's at every corner, the top's model within 2.0 ps of its routed timing (at most 1.3 ps optimistic on hold) | X2, `make handoff handoff-signoff-comparison` | the same figures (W3) |

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench, coverage and mutant
checks on the top's bench, the lock and design checks of the partition, the same checks on ECO 2's
patched copy (lock, design, bench, coverage and mutants at the top, lock, design and bench at the
partition), the partition's flow with its floorplan check (spare cells included), the proof that
the placed partition's netlist equals the RTL, and the early sign-off of both levels.

Every deliverable rebuilds from a checkout:

| Deliverable | Command | Result |
| --- | --- | --- |
| Netlists of both levels (release 2.0's RTL) | `make synth` | `build/<level>/synth.v` |
| Release 2.0's databases to GDS, through the post-route ECO stage | `make gds-partition views-partition gds-top` | `build/<level>/final.def`, `<level>.gds` |
| ECO 2 on release 2.0's partition, and the top with its views | `make eco2-partition eco2-top` | `build/eco2/<level>/final.def`, `<level>.gds`, the partition's views and `reports/eco2.spares.txt` |
| Sign-off of release 2.1 at both levels and every own check | `make signoff` | `build/signoff/<level>_eco2/`, `build/flat_timing/`, `build/memory_table_eco2/` |
| Sign-off of release 2.0's own configurations on the same build | `make signoff-release-2.0` | `build/signoff/<level>/` |
| Release bars | after `make signoff`: `signoff run signoff/<level>_eco2.toml --release -j 8 --out build/signoff/<level>_eco2.release`, one level after the other | `build/signoff/<level>_eco2.release/` |
| Hand-off views and spare lists | `make handoff`, `make handoff-signoff-comparison` (release 2.1; `HANDOFF_RELEASE=2.0` for release 2.0) | `build/handoff-<release>/<level>/` |
| ECO 2's benches on both RTLs | `make eco2-bench-patched-rtl`, `make eco2-bench-release-rtl` | |
| Memory table | `make memory-table-doc` | the tables of `doc/memory_table.rst` |
| Pictures | `make pictures`, `make pictures-eco2` | `doc/images/` |
| Reference model self-test | `python3 model/test_model.py` | |
| Equivalence, synthesized and placed | `make equivalence`, `make equivalence-placed-partition`, `make eco2-equivalence` | |

`make signoff` builds release 2.0's levels from the RTL to GDS, makes ECO 2 on the routed
partition and proves it, runs the ECO'd layouts' own checks ahead of each level's whole sign-off
run, both runs one after the other, flat timing in both modes, the SLVT and IR-sum check and the
memory table. It took 4,705 s in run X2 from an empty build folder, on 15 cores with
`SIGNOFF_CORES=8`; the release bars then took 1,378 s (partition) and 1,962 s (top), and the
hand-off 899 s beside them.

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
| `flow/` | the layout scripts, one per stage, the spare cells and the settings |
| `eco/eco2/`, `eco/eco2.mk` | ECO 2: the RTL, model and bench patches, the ECO stage's scripts and its make rules |
| `scripts/` | the project's own checks (floorplan and spares, scan shift, four-state reset, flat timing, levels, memory table), the hand-off checks, the spare list and the pictures |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, workload, integration notes, memory table |
| `runs/` | the table of runs and their records |
