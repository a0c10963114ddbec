# Dillweed-VLA

Dillweed-VLA is the 16-lane vector datapath of a camera SoC's vision processor, on ASAP7 at 1 GHz
from release 3.0 (900 MHz up to release 2.1). It takes one decoded move bundle per cycle from the
scalar sequencer on a 96-bit valid/ready link, runs it in lock step on four hardened partitions of
four 16-bit lanes (register bank, ALU, 16x16 multiply-accumulate, vectoring CORDIC and a local
memory), and returns a 16-bit lane-flag word. A central spine holds the bundle transport, a
16-by-16 shuffle crossbar and a shared memory of 512 rows of 256 bits, filled and drained by two
256-bit AXI4-Stream ports. Configuration arrives on the chip's register ring. The design has 24
fakeram_256x64 macros, and both levels carry spare cells for metal-only fixes.

![Routed top level of release 3.0, drawn from its signed-off GDS (run Y3, commit 0cf9d29)](doc/images/vla_top_routed.png)

The routed top level, drawn by `make pictures` from its GDS with the four routed partitions merged
in. M1 to M7 are drawn, and the M8 and M9 supply mesh is left out. White outlines mark the
partitions and the fakeram_256x64 macros, which have no layout. The spine between the partitions
holds the transport, the shuffle and two stacks of four shared macros, and the red square is the
monitor keep-out. The routed partition is in `doc/images/vla_partition_routed.png`.

## Status

**Release 3.0 is the 1 GHz grade of release 2.1: abs and absdiff saturate, and the core clock
runs at 1.000 ns at the slow corner with OCV, in release 2.1's outlines, pins and macros and with
its cycle behaviour.** ECO 2 is folded into the RTL, with the saturation decoded from the operands'
signs and low bits beside the subtractors, proved equal to release 2.1's RTL (`make
equivalence-fold`). Synthesis, placement, clock trees, routing and spares are new (the
specification's Speed grade 1 GHz section). In run Y3 at commit 0cf9d29, from a clean checkout with
an empty build folder, one `make signoff SIGNOFF_OPTIONS=--record SIGNOFF_CORES=8` (exit 0 in
4,192 s) gives `SIGNOFF PASS vla_partition-1ghz` (29 passed) and `SIGNOFF PASS vla_top-1ghz` (30
passed), with every own check passed (the fold's proofs against releases 2.1 and 2.0, flat timing
in both modes at both corners, scan shift through all chains, the four-state reset, the floorplan
and spare checks, the SLVT and IR-sum check, the memory table). The release bars then pass one
after the other (`vla_partition-1ghz` 30 passed, `vla_top-1ghz` 31 passed, records 21 of 21 and 22
of 22), and `make handoff handoff-signoff-comparison` builds and reads back every view, finds each
SPEF equal to sign-off's and the top's Liberty model within 1.0 ps of sign-off at every port group
and corner. Release 3.0 is tagged `v3.0`. Y3's layout is run Y2's byte for byte; Y2's hand-off
model had missed its tolerance by counting gate inputs that carry one signal as switching
together, which sign-off's timer does not. The records are in `runs/runs.rst` (Release 3.0: speed
grade 1 GHz, Release run Y3).

**Releases.** The head builds release 3.0; the earlier ones rebuild from their own commits:

| Release | Tag | Commit | What it is | How it rebuilds | Signed off in |
| --- | --- | --- | --- | --- | --- |
| 1.0 | v1.0 | a536ab9 | the first release | `git checkout a536ab9 && make signoff` | V1: both levels PASS |
| 1.1 | v1.1 | e7dd198 (layout inputs of ebacaa5) | release 1.0 with ECO 1 (saturating abs) made as a patch on its routed partition | `git checkout e7dd198 && make signoff`; `make signoff-release-1.0` there runs release 1.0's configurations | V3: partition PASS, top OPEN on a frozen table that the top's configuration should not have had |
| 1.1.1 | v1.1.1 | 27ae8b8 (layout inputs of c517e76) | release 1.1 with the top's ECO configuration signed off without a frozen table | `git checkout 27ae8b8 && make signoff`, then `signoff run signoff/<level>_eco1.toml --release` a level at a time | V4: both levels PASS, both release bars PASS |
| 2.0 | v2.0 | c29b0fb, run W3's record (layout inputs of 388e90c) | ECO 1 in the RTL, spare cells at both levels, the top's port buffers at their pins | `git checkout c29b0fb && make signoff`, then `signoff run signoff/<level>.toml --release -j 8 --out build/signoff/<level>.release` a level at a time, and `make handoff handoff-signoff-comparison`; also `git checkout 05f374c && make signoff-release-2.0` | W3: both levels PASS, both release bars PASS, hand-off comparison passed |
| 2.1 | v2.1 | 05f374c, run X2's record (layout inputs of 3097def) | release 2.0 with ECO 2 (saturating absdiff) in the partition's metal layers, from its spares | `git checkout 05f374c && make signoff`, then `signoff run signoff/<level>_eco2.toml --release -j 8 --out build/signoff/<level>_eco2.release` a level at a time, and `make handoff handoff-signoff-comparison` | X2: both levels PASS, both release bars PASS, hand-off comparison passed |
| 3.0 | v3.0 | 275c3b8, run Y3's record (layout inputs of 0cf9d29) | the 1 GHz grade of release 2.1: ECO 2 in the RTL, new synthesis, placement, trees, routing and spares in the same outlines and pins | `git checkout 275c3b8 && make signoff SIGNOFF_OPTIONS=--record SIGNOFF_CORES=8`, then `signoff run signoff/<level>_1ghz.toml --release -j 8 --out build/signoff/<level>_1ghz.release` a level at a time, and `make handoff handoff-signoff-comparison` | Y3: both levels PASS, both release bars PASS, hand-off comparison passed |

Every command names its release by commit, since a clone need not carry the tags, which are labels and are never moved. Each release's own README and `runs/runs.rst` give its figures. Runs W1 and
W2 signed off an earlier layout of release 2.0 (commit c38f542), whose hand-off comparison failed
on the top's `bundle_in` hold (7.7 ps against a tolerance of 5) because a port buffer stood 59 um
from its pin.

Open points, each with its record in `runs/runs.rst`:

* The top's last global route leaves 2 tracks over the router's adjusted capacity on 2 edges of
  M6, at the pin edges of two shared macro pairs, where M6 is the only horizontal layer over the
  macros. Seven attempts left 2 to 7 tracks, and detailed route is clean. It stands in
  `signoff/pending` (`top_global_route_overflow`). The partition's last global route leaves none
  from release 3.0 (3 tracks in releases 2.0 and 2.1), since its OA332x1 cells are padded.
* The partition's port paths have 11.9 ps at the 35% split, the tightest class of release 3.0:
  the layout's setup repair stops at its 10 ps margin, and the read-select decode is mapped to
  slower cells than in release 2.1 (the specification's Speed grade 1 GHz section, Results).
* Sign-off's timer, and with it the hand-off model, times a gate whose inputs carry one signal
  (such as an AO32x1 with A2 and A3 on one net) from its tables for one switching input. The
  layout's own timing adds a delay for such inputs switching together (10.7 ps on the top's
  `u_stream_in._1662_` at the slow corner) and met the clock with it at every stage.
* The surviving CORDIC mutant is proved equivalent at the CORDIC's ports. At the partition's ports
  the equivalence checker gave no answer.
* DRC runs on the windows that the sign-off command samples on ASAP7.
* Scan patterns must be generated again for release 3.0's chains.

The RTL is frozen at commit eb65053, release 2.0's only RTL change after the freeze at 62fa959.
Release 3.0 changes it once more, in the ALU, to fold ECO 2 in (the specification's Lane ALU);
release 2.1 carried that change as a patch (`fold/eco2_rtl.patch`).
The outline is frozen too: the partition is 95.742 x 130.68 um (12,511.6 um2) and the top 273.24
um square (74,660.1 um2), derived in the specification's Floorplan section.

## Targets and results

Every figure below comes from run Y3 (`make signoff SIGNOFF_OPTIONS=--record` of release 3.0 at
commit 0cf9d29, from a clean checkout, then both release bars and the hand-off), whose layout and
sign-off figures equal run Y2's at commit 57a5e06, unless the row names another run. The last column gives release 2.1's figure at 900 MHz, from run X2 at commit
3097def.

| Target | Specification | Release 3.0 | Run | Release 2.1 |
| --- | --- | --- | --- | --- |
| Core clock, slow corner with OCV | 1 GHz (1.000 ns) from release 3.0; 900 MHz (1.111 ns) before | partition: setup +11.9 ps (SS), hold +9.3 ps (FF); top: setup +47.1 ps (SS), hold +11.5 ps (FF) | Y3, sign-off of each level | +12.7, +10.8; +115.1, +12.0 ps at 1.111 ns |
| Flat timing across the hierarchy | no negative slack on any path | func: setup +34.2 ps (SS), hold +9.3 ps (FF); shift: setup +1394.0 ps (SS), hold +9.3 ps (FF); every path class judged | Y3, `make flat-timing` | +35.1, +10.8; +1375.7, +10.8 ps |
| Port budgets | the SoC's side as locked; the partition's split derived | partition 35% inside (350 ps), worst port path +11.9 ps; top ports within their locked budgets | Y3, sign-off of each level | 30% split |
| Bundles per cycle | at least 1 | 1.000 | Y3, bench `test=workload` | 1.000 |
| Shuffles per cycle | at least 1 | 1.000 | Y3, bench `test=workload` | 1.000 |
| CORDIC results per cycle | at least 4 | 4.000 | Y3, bench `test=workload` | 4.000 |
| Local load, shared load, shuffle latency | at most 5 cycles | 5, 5, 5 (T0 to the register bank write, with both streams at full rate) | Y3, bench `test=latency` | 5, 5, 5 |
| abs of -32768 | 0x7FFF from release 1.1 | 0x7FFF in all 16 lanes | Y3, bench `test=flags` | 0x7FFF |
| absdiff above 32767 | 0x7FFF from release 2.1 | 0x7FFF in all 16 lanes for the eight edge pairs, from a tile and from the immediate, on the locked bench; netlist proved equal to release 2.1's RTL | Y3, bench `test=flags` and the partition bench; `make equivalence-fold` | 0x7FFF (ECO 2) |
| Spare cells | about 2% of each level's cells, every logic cell within reach | partition 630 in 30 groups (2.6%), top 336 in 16 (2.6%), all free; farthest logic cell 23.3 and 39.6 um | Y3, floorplan checks | 572 (211 used by ECO 2), 352 |
| Partition utilization | 54% | 54.0% placed without spares, 54.5% with | Y3, floorplan check | 54.4% (release 2.0's placement) |
| Partition outline | at most 12,512 um2 | 12,511.6 um2 | Y3, sign-off goal | 12,511.6 um2 |
| Top outline | square, at most 74,661 um2 | 273.24 x 273.24 um, 74,660.1 um2 | Y3, sign-off goal | the same |
| Channel between partitions | at most 12 um | 11.88 um | Y3, floorplan check | 11.88 um |
| SLVT share | at most 32% per level | 7.2% partition, 0.4% top (LVT 16.0% and 2.8%) | Y3, `make check-levels` | 5.6%, 0.8% |
| Partition cells | planned 27,000 (limit 54,000) | 23,959 | Y3, synthesis | 25,142 |
| Top cells | planned 13,000 (limit 26,000) | 13,070 | Y3, synthesis | 13,108 |
| Partition static IR drop | at most 1.0% per rail | 0.65% | Y3, partition sign-off | 0.52% |
| Top static IR drop | at most 2.0% per rail | 1.26% | Y3, top sign-off | 1.14% |
| Both levels' IR drop together | at most 3% per rail | 1.91% | Y3, `make check-levels` | 1.66% |
| Workload power | partition at most 29.8 mW, top with partitions at most 168.2 mW (1 GHz) | partition 26.84 mW, top with partitions 151.83 mW | Y3, sign-off of each level | 24.35, 137.49 mW |
| DRC, LVS | no violation beyond a stock block's | clean at both levels (DRC on the sampled windows) | Y3, sign-off of each level | clean |
| Global route overflow | none at either level | partition none; top 2 tracks on 2 edges (not met, in `signoff/pending`) | Y3, route stage logs | partition 3 tracks, top none |
| Hand-off views | every view built and read back, model as sign-off within 5 ps | every view built and read back, spare lists of both levels (630 and 336 spares, all free), SPEF equal to sign-off's at every corner, the top's model within 1.0 ps of sign-off at every port group and corner | Y3, `make handoff handoff-signoff-comparison` | within 2.0 ps (X2) |

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench, coverage and mutant
checks of both 1 GHz configurations (the top's bench and the partition's), the partition's flow
with its floorplan check (spare cells included), the proof that the placed partition's netlist
equals the RTL, and the early sign-off of both levels.

Every deliverable rebuilds from a checkout:

| Deliverable | Command | Result |
| --- | --- | --- |
| Netlists of both levels | `make synth` | `build/<level>/synth.v` |
| Both levels to GDS, through the post-route ECO stage, and the partition's views | `make gds-partition views-partition gds-top` | `build/<level>/final.def`, `<level>.gds` |
| Sign-off of release 3.0 at both levels and every own check | `make signoff` | `build/signoff/<level>_1ghz/`, `build/flat_timing/`, `build/memory_table/` |
| Release bars | after `make signoff`: `signoff run signoff/<level>_1ghz.toml --release -j 8 --out build/signoff/<level>_1ghz.release`, one level after the other | `build/signoff/<level>_1ghz.release/` |
| Hand-off views and spare lists | `make handoff`, `make handoff-signoff-comparison` | `build/handoff-3.0/<level>/` |
| Proof of the fold against releases 2.1 and 2.0 | `make equivalence-fold` | |
| A release timed at other constraints, failing endpoints by path class | `make period-study STUDY_PARTITION=... STUDY_TOP=... STUDY_VIEWS=...` (`scripts/period_study.mk`) | `build/period_study/summary.txt` |
| Memory table | `make memory-table-doc` | the tables of `doc/memory_table.rst` |
| Pictures | `make pictures` | `doc/images/` |
| Reference model self-test | `python3 model/test_model.py` | |
| Equivalence, synthesized and placed | `make equivalence`, `make equivalence-placed-partition` | |

`make signoff` builds both levels from the RTL to GDS, proves the fold, runs each level's own
checks ahead of its whole sign-off run, both runs one after the other, flat timing in both modes,
the SLVT and IR-sum check and the memory table. It took 4,192 s in run Y3 from an empty build folder, on 15 cores with `SIGNOFF_CORES=8`; the
release bars then took 1,486 s (partition) and 2,018 s (top), and the hand-off 956 s beside the first.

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
| `fold/` | ECO 2's RTL patch and release 2.1's ALU, against which the fold is proved |
| `scripts/` | the project's own checks (floorplan and spares, scan shift, four-state reset, flat timing, levels, memory table), the hand-off checks, the spare list, the period study and the pictures |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, workload, integration notes, memory table |
| `runs/` | the table of runs and their records |
