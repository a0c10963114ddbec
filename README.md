# Dillweed-VLA

Dillweed-VLA is the 16-lane vector datapath of a camera SoC's vision processor, on ASAP7 at
900 MHz. It takes one decoded move bundle per cycle from the scalar sequencer on a 96-bit
valid/ready link, runs it in lock step on four hardened partitions of four 16-bit lanes (register
bank, ALU, 16x16 multiply-accumulate, vectoring CORDIC and a local memory), and returns a 16-bit
lane-flag word. A central spine holds the bundle transport, a 16-by-16 shuffle crossbar and a
shared memory of 512 rows of 256 bits, filled and drained by two 256-bit AXI4-Stream ports.
Configuration arrives on the chip's register ring. The design has 24 fakeram_256x64 macros.

![Routed top level, drawn from its signed-off GDS (run F1, commit 23f576d, the layout of release 1.0)](doc/images/vla_top_routed.png)

The routed top level, drawn by `make pictures` from its GDS with the four routed partitions merged
in. M1 to M7 are drawn, and the M8 and M9 supply mesh is left out. White outlines mark the
partitions and the fakeram_256x64 macros, which have no layout. The spine between the partitions
holds the transport, the shuffle and two stacks of four shared macros, and the red square is the
monitor keep-out. The routed partition is in `doc/images/vla_partition_routed.png`.

## Status

**Release 1.1.1 (tag v1.1.1) is release 1.1 signed off at both levels.** Release 1.1 is release
1.0 with ECO 1: ALU code 11 (abs) saturates, so abs of -32768 gives 0x7FFF. It is made as a patch
on release 1.0's routed partition (104 cells, no flop, no start cell moved, and every wire that
the patch does not touch kept as it was), with the RTL, model, bench and case changes as patches in
`eco/` applied to a copy, so release 1.0 still rebuilds exactly. ECO 1 leaves the top's layout as
release 1.0's, so release 1.1.1 signs the top off without a frozen table: the frozen table and the
ECO's targets belong to the partition's ECO configuration, and `make eco1-top-unchanged` proves the
top's DEF equal to release 1.0's byte for byte. In run V4 at commit c517e76, from a clean
checkout, one `make signoff` gives `SIGNOFF PASS vla_partition-eco1` (30 passed) and
`SIGNOFF PASS vla_top-eco1` (30 passed), and every own check passed on the ECO'd design (flat
timing in both modes at both corners, scan shift through all chains, the four-state reset, the
floorplan checks, the top's DEF against release 1.0's, the SLVT and IR-sum check, the memory
table). On the same build both configurations' release bars pass:
`signoff run signoff/vla_partition_eco1.toml --release` gives `SIGNOFF PASS vla_partition-eco1`
(31 passed, record 21 of 21) and `signoff run signoff/vla_top_eco1.toml --release` gives
`SIGNOFF PASS vla_top-eco1` (31 passed, record 22 of 22). The hand-off of release 1.1.1 builds
and reads back every view, and its SPEF equals sign-off's, with the models within 0.8 ps of
sign-off's parasitics. The records are in `runs/runs.rst` (ECO 1: saturating abs, Release 1.1,
Release 1.1.1).

The release tags name these commits; they are never moved:

| Tag | Commit | Layout inputs of | Signed off in |
| --- | --- | --- | --- |
| v1.0 | a536ab9 | a536ab9 | V1 (both levels PASS) |
| v1.1 | e7dd198 | ebacaa5 | V3 (partition PASS, top OPEN on its frozen table) |
| v1.1.1 | the commit that records run V4 | c517e76 | V4 (both levels PASS, both release bars PASS) |

**Release 1.0 is commit a536ab9** (tag v1.0), signed off at both levels in run V1. Its databases
rebuild byte for byte from the current checkout (`make gds-partition gds-top`), and
`make signoff-release-1.0` runs its own configurations on them. On V2's build, whose release 1.0
databases equal V3's byte for byte, release 1.0's configurations gave `SIGNOFF PASS vla_partition`
(30 passed) and `SIGNOFF PASS vla_top` (31 passed) again, with all 21 and 22 recorded figures
matched. On V3's build, `make signoff-release-1.0` gave `SIGNOFF PASS vla_partition` and
`SIGNOFF PASS vla_top` again (records 21 of 21 and 22 of 22) and exited 0 in 5,061 s.

Release 1.1.1 contains release 1.0's RTL (`rtl/`), reference model (`model/`), the testbenches and their
cases (`tb/`, `tests/`), the constraints of both levels and modes (`constraints/`), the flow
scripts and settings (`flow/`), the sign-off configurations and record (`signoff/`,
`runs/signoff.csv`), the own checks (`scripts/`), ECO 1 (`eco/`) and the documents. The partition and top
databases, the hand-off views and the memory table are rebuilt from these by make (see Using it);
no netlist, database, GDS or SPEF is committed.

Open points, each with its record in `runs/runs.rst`:

* The partition's global route leaves 1 track over the router's adjusted capacity on one edge
  (the top's ends with none). Three attempts (placement density, routability-driven placement,
  the router's rounds and layer reserves) left 1 track, which stays the best figure: the router
  ends its rounds once the last edge over its 25% reserve still has free tracks. Detailed route
  is clean at both levels. The item stands in `signoff/pending` as `partition_global_route_overflow`.
* The surviving CORDIC mutant is proved equivalent at the CORDIC's ports. At the partition's ports
  the equivalence checker gave no answer.
* DRC runs on the windows that the sign-off command samples on ASAP7.

The RTL is frozen at commit 62fa959. The outline is frozen too: the partition is 95.742 x
130.68 um (12,511.6 um2) and the top 273.24 um square (74,660.1 um2), derived in the
specification's Floorplan section.

## Targets and results

Every figure below comes from run V4 (`make signoff` of release 1.1.1 at commit c517e76, from a
clean checkout) unless the row names another run; each equals run V3's at ebacaa5. The last column gives release 1.0's figure, from
run F1 at commit 23f576d, which run V1 at a536ab9 repeated.

| Target | Specification | Release 1.1.1 | Run | Release 1.0 |
| --- | --- | --- | --- | --- |
| Core clock, slow corner with OCV | 900 MHz (1.111 ns) | partition: setup +15.9 ps (SS), hold +11.3 ps (FF); top: setup +76.7 ps (SS), hold +6.4 ps (FF) | V4, sign-off of each ECO configuration | +16.1, +11.3; +76.7, +6.4 ps |
| Flat timing across the hierarchy | no negative slack on any path | func: setup +35.3 ps (SS), hold +6.4 ps (FF); shift: setup +1507.1 ps (SS), hold +6.4 ps (FF); every path class judged | V4, `make flat-timing` | func only: +35.3, +6.4 ps |
| Bundles per cycle | at least 1 | 1.000 | V4, bench `test=workload` | 1.000 |
| Shuffles per cycle | at least 1 | 1.000 | V4, bench `test=workload` | 1.000 |
| CORDIC results per cycle | at least 4 | 4.000 | V4, bench `test=workload` | 4.000 |
| Local load, shared load, shuffle latency | at most 5 cycles | 5, 5, 5 (T0 to the register bank write, with both streams at full rate) | V4, top bench `test=latency` seed 1, figures `bench_local_load_latency`, `bench_shared_load_latency`, `bench_shuffle_latency` | 5, 5, 5 |
| abs of -32768 | 0x7FFF from release 1.1 | 0x7FFF in all 16 lanes; release 1.0's RTL fails the same test | V4, bench `test=flags`; K1, `make eco1-bench-release-rtl` | 0x8000 |
| ECO 1 at the partition | cells moved 0, added at most 200, resized at most 40, nets rerouted at most 400 | 0, 104, 0, 253 (no net that the patch does not touch has new wires) | V4, frozen check of `vla_partition-eco1` and the ECO stage's log | |
| ECO 1 at the top | nothing added, removed, moved or rerouted | the top's DEF equals release 1.0's byte for byte (the top has no ECO of its own, so its configuration has no frozen table) | V4, `make eco1-top-unchanged`, with its planted fault `top_macro_moved` caught in the top's sign-off | |
| Partition utilization | 54% | 54.9% routed, without fill (53.8% placed) | V4, floorplan check of the ECO'd partition | 53.8% placed |
| Partition outline | at most 12,512 um2 | 12,511.6 um2 | V4, sign-off goal | 12,511.6 um2 |
| Top outline | square, at most 74,661 um2 | 273.24 x 273.24 um, 74,660.1 um2 | V4, sign-off goal | the same |
| Channel between partitions | at most 12 um | 11.88 um | V4, floorplan check | 11.88 um |
| SLVT share | at most 32% per level | 5.0% partition, 0.1% top | V4, `make check-levels` | 5.1%, 0.1% |
| Partition cells | planned 27,000 (limit 54,000) | 24,658 (the patched RTL synthesized anew; the layout holds release 1.0's 24,157 and the patch's 104) | V4, synthesis | 24,157 |
| Top cells | planned 13,000 (limit 26,000) | 13,108 | V4, synthesis | 13,108 |
| Partition static IR drop | at most 1.0% per rail (the partition's share of 3%) | 0.53% | V4, partition sign-off | 0.53% |
| Top static IR drop | at most 2.0% per rail (the top's share) | 1.14% | V4, top sign-off | 1.14% |
| Both levels' IR drop together | at most 3% per rail | 1.67% | V4, `make check-levels` | 1.67% |
| DRC, LVS | no violation beyond a stock block's | clean at both levels (DRC on the sampled windows) | V4, sign-off of each level | clean |
| Global route overflow | none at either level | partition 1 track on M4 (not met, in `signoff/pending`), top none; the ECO routes only its own nets and adds none | F1, route stage logs | the same |
| Workload power | | partition 24.24 mW, top with partitions 137.03 mW | V4, sign-off of each level | 24.22, 136.98 mW |
| Hand-off views | every view built and read back, model as sign-off within 5 ps | both levels; SPEF equal to sign-off's, top model within 0.8 ps of sign-off's parasitics at every corner | V4, `make handoff handoff-signoff-comparison` | up to 27.1 ps off (V1) |

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench, coverage and mutant
checks on the top's bench, the same checks but coverage and mutants on release 1.1's patched
copy, the partition's flow through placement with its floorplan check, the
proof that the placed partition's netlist equals the RTL, and the early sign-off of both levels.

Every deliverable rebuilds from a checkout:

| Deliverable | Command | Result |
| --- | --- | --- |
| Netlists of both levels | `make synth` | `build/<level>/synth.v` |
| Release 1.0's databases of both levels to GDS, through the post-route ECO stage | `make gds-partition gds-top` | `build/<level>/final.def`, `<level>.gds` |
| Release 1.1: ECO 1 on those databases, with its patched sources, views and GDS | `make eco1-partition eco1-top` | `build/eco1/src/`, `build/eco1/<level>/` |
| Sign-off of release 1.1 and every own check on the ECO'd design | `make signoff` | `build/signoff/<level>_eco1/`, `build/flat_timing/`, `build/memory_table_eco1/` |
| Sign-off of release 1.0 with its own configurations, on its rebuilt databases | `make signoff-release-1.0` | `build/signoff/<level>/`, `build/memory_table/` |
| Release bars | after `make signoff`: `signoff run signoff/<level>_eco1.toml --release -j 4 --out build/signoff/<level>_eco1.release`, one level after the other | `build/signoff/<level>_eco1.release/` |
| ECO 1's bench on both RTLs and its equivalence | `make eco1-bench-release-rtl eco1-bench-patched-rtl eco1-equivalence eco1-equivalence-release-rtl` | |
| Hand-off views | `make handoff` (release 1.1), `make handoff HANDOFF_RELEASE=1.0` | `build/handoff-<release>/<level>/` |
| Memory table | `make memory-table-doc` | the tables of `doc/memory_table.rst` |
| Pictures | `make pictures`, `make pictures-eco1` (ECO 1's cells in lane 0) | `doc/images/<level>_routed.png`, `doc/images/vla_partition_eco1_lane0.png` |
| Reference model self-test | `python3 model/test_model.py` | |
| Equivalence, synthesized and placed | `make equivalence`, `make equivalence-placed-partition` | |

`make signoff` rebuilds release 1.0's databases of both levels, applies ECO 1, proves the ECO'd
partition equal to the patched RTL, runs the placement checks of each level ahead of its whole
sign-off run, both ECO configurations' runs one after the other, flat timing in both modes, the
SLVT and IR-sum check and the memory table. `make signoff-release-1.0` runs release 1.0's
sequence on the same databases. Release 1.0's `make signoff` took 49 minutes in F1 and 98 minutes
in V1 on 15 cores, in most of 48 GB.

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
| `eco/` | ECO 1: the patches to a copy of the sources, the partition's and the top's ECO stages, and their make rules |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, flat timing, levels, memory table), the hand-off checks and the pictures |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, workload, integration notes, memory table |
| `runs/` | the table of runs and their records |
