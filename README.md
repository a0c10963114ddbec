# Dillweed-VLA

Dillweed-VLA is the 16-lane vector datapath of a camera SoC's vision processor, on ASAP7 at 1 GHz
from release 3.0 (900 MHz up to release 2.1). It takes one decoded move bundle per cycle from the
scalar sequencer on a 96-bit valid/ready link, runs it in lock step on four hardened partitions of
four 16-bit lanes (register bank, ALU, 16x16 multiply-accumulate, vectoring CORDIC and a local
memory), and returns a 16-bit lane-flag word. A central spine holds the bundle transport, a
16-by-16 shuffle crossbar and a shared memory of 512 rows of 256 bits, filled and drained by two
256-bit AXI4-Stream ports. Configuration arrives on the chip's register ring. The design has 24
fakeram_256x64 macros, and both levels carry spare cells for metal-only fixes.

![Routed top level of release 3.2.1, drawn from its signed-off GDS (run U5, commit d06e755)](doc/images/vla_top_routed.png)

The routed top level, drawn by `make pictures` from its GDS with the four routed partitions merged
in. M1 to M7 are drawn, and the M8 and M9 supply mesh is left out. White outlines mark the
partitions and the fakeram_256x64 macros, which have no layout. The spine between the partitions
holds the transport, the shuffle and two stacks of four shared macros, and the red square is the
monitor keep-out. The routed partition is in `doc/images/vla_partition_routed.png`.

## Status

**Release 3.2.1 is release 3.2 with the top routed again, so that the west partitions' clock nets
run straight to their pins, and with stronger reset and stream-range benches.** The nets that end
on a partition's clock pin now take the default rule instead of the tree's double spacing: the
global router found no room for such a wire across the west partitions' port edge and took both
west clock nets 235 um round through the channel's mouth, which made the west partitions' clock
late and the route stage's hold repair pad the paths into them. The RTL, synthesis, placement,
clock trees, scan chains and spares are release 3.2's, which is release 3.1 with two repairs in the
RTL (a local store reaches its macro at the first edge after T2, and a write to `in_base` or
`in_limit` makes stream-in start again at `in_base` with every row of the new range free). The
partition's layout is release 3.2's, byte for byte. The reset benches now sweep the core reset
from before a store's edge to 45 cycles after it in every store width and bank, and the
stream-range bench covers nine range cases at two seeds, each write seen to reach stream-in where
stream-in is held.

In run U5 at commit d06e755, from a clean checkout with an empty build folder, one `make signoff
SIGNOFF_OPTIONS=--record SIGNOFF_CORES=6` gives `SIGNOFF PASS vla_partition-1ghz-lp` (29 passed)
and `SIGNOFF PASS vla_top-1ghz-lp` (30 passed), with every own check passed (the fold's proofs
against releases 2.1 and 2.0, the reset and stream-range benches on the RTL and on both levels'
routed netlists, flat timing in both modes at both corners, scan shift through all chains, the
four-state reset, the floorplan and spare checks, the SLVT and IR-sum checks of the whole run and
of the kernel window, the power targets, the memory table), exit 0 after 3,212 s. The release bars
then pass one after the other (`vla_partition-1ghz-lp` 30 passed, `vla_top-1ghz-lp` 31 passed,
records 21 of 21 and 22 of 22), and `make handoff handoff-signoff-comparison` builds and reads back
every view, lists 651 and 336 free spares, finds each SPEF equal to sign-off's and the top's
Liberty model within 1.2 ps of sign-off at every port group and corner. The records are in
`runs/runs.rst` (Release 3.2.1: clock pins of the west partitions). Release 3.2.1 is tagged
`v3.2.1` at 0b14893.

**Releases.** The head builds release 3.2.1; the earlier ones rebuild from their own commits:

| Release | Tag | Commit | What it is | How it rebuilds | Signed off in |
| --- | --- | --- | --- | --- | --- |
| 1.0 | v1.0 | a536ab9 | the first release | `git checkout a536ab9 && make signoff` | V1: both levels PASS |
| 1.1 | v1.1 | e7dd198 (layout inputs of ebacaa5) | release 1.0 with ECO 1 (saturating abs) made as a patch on its routed partition | `git checkout e7dd198 && make signoff`; `make signoff-release-1.0` there runs release 1.0's configurations | V3: partition PASS, top OPEN on a frozen table that the top's configuration should not have had |
| 1.1.1 | v1.1.1 | 27ae8b8 (layout inputs of c517e76) | release 1.1 with the top's ECO configuration signed off without a frozen table | `git checkout 27ae8b8 && make signoff`, then `signoff run signoff/<level>_eco1.toml --release` a level at a time | V4: both levels PASS, both release bars PASS |
| 2.0 | v2.0 | c29b0fb, run W3's record (layout inputs of 388e90c) | ECO 1 in the RTL, spare cells at both levels, the top's port buffers at their pins | `git checkout c29b0fb && make signoff`, then `signoff run signoff/<level>.toml --release -j 8 --out build/signoff/<level>.release` a level at a time, and `make handoff handoff-signoff-comparison`; also `git checkout 05f374c && make signoff-release-2.0` | W3: both levels PASS, both release bars PASS, hand-off comparison passed |
| 2.1 | v2.1 | 05f374c, run X2's record (layout inputs of 3097def) | release 2.0 with ECO 2 (saturating absdiff) in the partition's metal layers, from its spares | `git checkout 05f374c && make signoff`, then `signoff run signoff/<level>_eco2.toml --release -j 8 --out build/signoff/<level>_eco2.release` a level at a time, and `make handoff handoff-signoff-comparison` | X2: both levels PASS, both release bars PASS, hand-off comparison passed |
| 3.0 | v3.0 | 275c3b8, run Y3's record (layout inputs of 0cf9d29) | the 1 GHz grade of release 2.1: ECO 2 in the RTL, new synthesis, placement, trees, routing and spares in the same outlines and pins | `git checkout 275c3b8 && make signoff SIGNOFF_OPTIONS=--record SIGNOFF_CORES=8`, then `signoff run signoff/<level>_1ghz.toml --release -j 8 --out build/signoff/<level>_1ghz.release` a level at a time, and `make handoff handoff-signoff-comparison` | Y3: both levels PASS, both release bars PASS, hand-off comparison passed |
| 3.1 | v3.1 | 8a4fea5, run R2's record (layout inputs of ff156e9) | release 3.0 with a clock gate in front of each memory macro, new synthesis, placement, trees, routing and spares in the same outlines and pins | `git checkout 8a4fea5 && make signoff SIGNOFF_OPTIONS=--record SIGNOFF_CORES=8`, then `signoff run signoff/<level>_1ghz_lp.toml --release -j 8 --out build/signoff/<level>_1ghz_lp.release` a level at a time, and `make handoff handoff-signoff-comparison` | R2: both levels PASS, both release bars PASS, hand-off comparison passed |
| 3.2 | v3.2 | d96cb95, run U2's record (layout inputs of fc2442a) | release 3.1 with the local store and stream-in range repairs, new synthesis, placement, trees, routing and spares in the same outlines and pins | `git checkout d96cb95 && make signoff SIGNOFF_OPTIONS=--record SIGNOFF_CORES=6`, then `signoff run signoff/<level>_1ghz_lp.toml --release -j 8 --out build/signoff/<level>_1ghz_lp.release` a level at a time, and `make handoff handoff-signoff-comparison` | U2: both levels PASS, both release bars PASS, hand-off comparison passed |
| 3.2.1 | v3.2.1 | 0b14893, run U5's record (layout inputs of d06e755) | release 3.2 with the nets into the partitions' clock pins at the default rule, the top routed again, and stronger reset and stream-range benches | `git checkout 0b14893 && make signoff SIGNOFF_OPTIONS=--record SIGNOFF_CORES=6`, then `signoff run signoff/<level>_1ghz_lp.toml --release -j 8 --out build/signoff/<level>_1ghz_lp.release` a level at a time, and `make handoff handoff-signoff-comparison` | U5: both levels PASS, both release bars PASS, hand-off comparison passed |

Every command names its release by commit, since a clone need not carry the tags, which are labels and are never moved. Each release's own README and `runs/runs.rst` give its figures. Runs W1 and
W2 signed off an earlier layout of release 2.0 (commit c38f542), whose hand-off comparison failed
on the top's `bundle_in` hold (7.7 ps against a tolerance of 5) because a port buffer stood 59 um
from its pin.

Open points, each with its record in `runs/runs.rst`:

* The top's last global route leaves 1 track over the router's adjusted capacity on each of 4 M6
  edges at the pin edge of the north stack's bank 0 of slice 0 (run U5), where M6 is the only
  horizontal layer over the macros. Release 3.2 ended 2 tracks over at the channel's mouth, where
  the west clock nets came round, and release 3.0 2 tracks on 2 M6 edges at the shared macro pins;
  seven attempts in release 3.0 left 2 to 7 tracks. A trial with soft blockages at the channel's
  mouth ended with none but kept the clock detours and a third more hold buffers (the runs record).
  Detailed route is clean. It stands in `signoff/pending` (`top_global_route_overflow`). The
  partition's last global route leaves none.
* The partition's worst hold in its own sign-off is +0.8 ps, on the port class (`config_mac_shift[1]`
  into `mac_shift[1]`, timed against the input delay's reference register). Flat timing, which
  times the real paths from the top, finds +55.5 ps from the top into the partitions and +7.2 ps
  inside them (run U5; +15.9 ps from the top in release 3.2, whose west partitions' clock came late).
* The reset benches check each pixel of a store in its last two cycles before a reset for the old
  or the new data, not the store as a whole, and run one seed; seven strobe changes that only
  repeat an access pass them and are believed harmless, with no proof. The stream-range bench sees
  a write reach stream-in only where stream-in is held, and waits out the 1,200-cycle bound
  elsewhere; a ring reset is tried at two times only. The full list is in the runs record.
* That a gated macro acts as one of the ungated macro's behaviours rests on the memory model (an
  edge without chip enable writes no word and leaves the read data undefined) and on the holding
  registers that keep every read from a cycle without an access. A proof on the model itself gave
  no answer in 14 minutes.
* The macro gates save what the kit's memory model charges for a clock edge without an access. A
  compiled memory whose model conditions its clock energy on the chip enable would save less.
* Gates with two inputs on one net (AO32x1 with A2 and A3 joined, OA332x1, AO332x1): 6,505 in the
  partition and 4,070 at the top outside the spares, all from mapping but one from timing repair at
  the top (run U5, `make shared-inputs-partition shared-inputs-top`; U2: 6,505 and 4,072).
  Sign-off's timer, and with it the hand-off model, times them from tables for one switching
  input, and the layout's own timing adds a delay for inputs switching together (10.7 ps on
  release 3.0's `u_stream_in._1662_`). Under the layout's timing the worst of them has +31.0 ps
  setup and +32.0 ps hold in the partition and +61.7 ps and +18.2 ps at the top, so none limits
  the clock. Removing them needs a change to the mapping and is left out.
* The threshold-voltage and size recovery stage of the plan is not made: the macro gates meet
  every power target, and its estimate is under 0.2 mW per level.
* The surviving CORDIC mutant is proved equivalent at the CORDIC's ports. At the partition's ports
  the equivalence checker gave no answer.
* DRC runs on the windows that the sign-off command samples on ASAP7.
* Scan patterns must be generated again for release 3.2's chains, which release 3.2.1 keeps.

The RTL is frozen at commit eb65053, release 2.0's only RTL change after the freeze at 62fa959.
Release 3.0 changes it once more, in the ALU, to fold ECO 2 in (the specification's Lane ALU);
release 2.1 carried that change as a patch (`fold/eco2_rtl.patch`). Release 3.1 adds the macro
clock gates in `vla_sram_256x64` and their enables in both memories; its proof against release
3.0's RTL (`make equivalence-release-3.0`) runs at 8a4fea5. Release 3.2 changes the local
memory's store strobe, stream-in, the transport's tile count and the configuration copy. It is a
new layout, so no ECO script or patch of release 3.1 is carried or retired. Release 3.2.1 changes
no RTL.
The outline is frozen too: the partition is 95.742 x 130.68 um (12,511.6 um2) and the top 273.24
um square (74,660.1 um2), derived in the specification's Floorplan section.

## Targets and results

Every figure below comes from run U5 (`make signoff SIGNOFF_OPTIONS=--record` of release 3.2.1
at commit d06e755, from a clean checkout, then both release bars and the hand-off), unless the row
names another run. The last column gives release 3.2's figure, from run U2 at commit fc2442a.
The power targets compare with release 3.0 (run Y3, and run K0 for the kernel window).

| Target | Specification | Release 3.2.1 | Run | Release 3.2 |
| --- | --- | --- | --- | --- |
| Local store across a core reset | every store of a bundle taken more than two cycles before the reset is kept | kept from 2 idle edges after the store (partition) and from a reset 2 1/8 cycles after its edge (top), in every store width and bank, with the link idle, holding a `wait tile` or busy; old or new data per pixel within the last two cycles; on the RTL and on the routed netlists | U5, benches `vla_partition_reset_tb`, `vla_reset_tb` (`make reset-traffic reset-traffic-netlist`, in `make signoff`) | kept after 2 to 45 idle edges and 3 to 45 cycles, 32-bit stores only |
| Stream-in after a range write | beats only within the new range, starting at `in_base` with every row free and no tile | nine range cases at seeds 1 and 2 (a released, taken and complete tile, `in_limit` below the next row or unchanged, `in_base` alone, rows 256 to 511, a ring reset around a write and a write after it), all 512 rows read back, on the RTL and on the routed netlists | U5, bench `vla_stream_range_tb` (`make reset-traffic reset-traffic-netlist`) | four range cases, seed 1 |
| Workload power, whole run | partition at most 25.0 mW, top with partitions at most 141.8 mW, top's own at most 41.8 mW | partition 16.42 mW, top with partitions 93.62 mW, top's own 27.92 mW | U5, sign-off of each level, `make check-power` | 16.42, 93.68, 27.99 mW |
| Logic power, whole run | a tenth below release 3.0's (17.96, 26.70 mW) | partition 7.54 mW (-58.0%), top's own 10.16 mW (-61.9%) | U5, sign-off's power less 2.22 mW a macro (`make check-power`) | 7.54, 10.23 mW |
| Logic power, kernel window (3,291 to 4,916 ns) | a twentieth below release 3.0's on the same window (22.78, 31.09 mW) | partition 12.39 mW (-45.6%), top's own 24.72 mW (-20.5%) | U5, kernel-window runs, `make check-power` | 12.39, 24.87 mW |
| Core clock, slow corner with OCV | 1.000 ns | partition: setup +35.4 ps (SS), hold +0.8 ps (FF, port class); top: setup +64.8 ps (SS), hold +11.0 ps (FF) | U5, sign-off of each level | +35.4, +0.8; +61.3, +11.0 ps |
| Flat timing across the hierarchy | no negative slack on any path | func: setup +35.4 ps (SS), hold +7.2 ps (FF), +55.5 ps from the top into the partitions; shift: setup +1319.4 ps (SS), hold +7.2 ps (FF); every path class judged | U5, `make flat-timing` | +35.4, +7.2, +15.9; +1321.1, +7.2 ps |
| Clock reference of the ports | given at every corner | `core_clk` 404.5, 302.4, 244.5 ps and `ring_clk` 116.5, 84.2, 66.5 ps at SS, TT, FF over the top's registers | U6, `make flat-timing` with the typical session, on U5 | 404.9, 302.9, 245.1 and 117.5, 84.9, 67.0 ps |
| Port budgets | the SoC's side as locked; the partition's split derived | partition 35% inside (350 ps), worst port path +40.1 ps (`bundle_lane[64]`); top ports within their locked budgets | U5, sign-off of each level | the same |
| Macro clock gates | enable from registers, high in reset, test enable on `test_mode`, gating check met at SS | 12 gates; gating setup +251.9 to +284.0 ps (partition), +138.4 to +224.2 ps (top) at SS | U5, sign-off's timing at SS | +251.9 to +284.0, +141.8 to +218.4 ps |
| Bundles, shuffles, CORDIC results per cycle | at least 1, 1, 4 | 1.000, 1.000, 4.000 | U5, bench `test=workload` | the same |
| Local load, shared load, shuffle latency | at most 5 cycles | 5, 5, 5 | U5, bench `test=latency` | 5, 5, 5 |
| Reset in the middle of traffic | every result register and the accumulator zero in the first bundle after it | zero in all 16 lanes in each of the four phases, on the RTL and on the routed netlists | U5, benches `vla_partition_reset_tb`, `vla_reset_tb` (`make reset-traffic reset-traffic-netlist`) | the same (U4) |
| Spare cells | about 2% of each level's cells, every logic cell within reach | partition 651 in 31 groups (2.6%), top 336 in 16 (2.6%), all free | U5, floorplan checks and hand-off spare lists | 651 in 31, 336 in 16 |
| Partition utilization | 54% within 2 points | 54.2% placed without spares, 54.8% with | U5, floorplan check | 54.2% |
| Outlines | partition at most 12,512 um2, top square at most 74,661 um2 | 12,511.6 um2; 273.24 x 273.24 um | U5, sign-off goals | the same |
| Channel between partitions | at most 12 um | 11.88 um | U5, floorplan check | 11.88 um |
| SLVT share | at most 32% per level | 8.2% partition, 1.9% top (LVT 17.9% and 5.5%) | U5, `make check-levels` | 8.2%, 1.9% |
| Partition cells | planned 27,000 (limit 54,000) | 24,593 | U5, synthesis | 24,593 |
| Top cells | planned 13,000 (limit 26,000) | 13,064 after synthesis, 20,285 placed and routed | U5, synthesis and sign-off | 13,064, 20,635 |
| Static IR drop, whole run | partition 1.0%, top 2.0%, together 3% per rail | 0.36%, 0.81%, 1.17% | U5, sign-off and `make check-levels` | 0.36%, 0.81%, 1.17% |
| Static IR drop, kernel window | the same shares | 0.36%, 1.25%, 1.61% | U5, kernel-window runs, `make check-power` | 0.36%, 1.25%, 1.61% |
| DRC, LVS | no violation beyond a stock block's | clean at both levels (DRC on the sampled windows) | U5, sign-off of each level | clean |
| Global route overflow | none at either level | partition none; top 4 tracks on 4 M6 edges (not met, in `signoff/pending`) | U5, route stage logs | partition none, top 2 tracks on 1 edge |
| Hand-off views | every view built and read back, model as sign-off within 5 ps | every view built and read back, spare lists of both levels (651 and 336 spares, all free), SPEF equal to sign-off's at every corner, the top's model within 1.2 ps of sign-off at every port group and corner | U5, `make handoff handoff-signoff-comparison` | within 1.2 ps |

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench, coverage and mutant
checks of both release 3.2.1 configurations (the top's benches and the partition's), the reset and
stream-range benches on the RTL, the partition's flow with its floorplan check (spare cells
included), the proof that the placed partition's netlist equals the RTL, and the early sign-off of
both levels.

Every deliverable rebuilds from a checkout:

| Deliverable | Command | Result |
| --- | --- | --- |
| Netlists of both levels | `make synth` | `build/<level>/synth.v` |
| Both levels to GDS, through the post-route ECO stage, and the partition's views | `make gds-partition views-partition gds-top` | `build/<level>/final.def`, `<level>.gds` |
| Sign-off of release 3.2.1 at both levels, its kernel-window power and IR runs, and every own check | `make signoff` | `build/signoff/<level>_1ghz_lp/`, `build/signoff/<level>_1ghz_lp_kernel/`, `build/flat_timing/`, `build/memory_table/` |
| Release bars | after `make signoff`: `signoff run signoff/<level>_1ghz_lp.toml --release -j 8 --out build/signoff/<level>_1ghz_lp.release`, one level after the other | `build/signoff/<level>_1ghz_lp.release/` |
| Hand-off views and spare lists | `make handoff`, `make handoff-signoff-comparison` | `build/handoff-3.2.1/<level>/` |
| Proof of the fold against releases 2.1 and 2.0 | `make equivalence-fold` | |
| Core reset in the middle of traffic and after stall slots, and stream-in after a range write, on the RTL and on the routed netlists | `make reset-traffic`, `make reset-traffic-netlist` | |
| Clock reference at the typical corner | `make flat-timing FLAT_SESSIONS=func.typical` | `build/flat_timing/func.typical.rpt` |
| Power by component and unit of sign-off runs | `make power-breakdown POWER_RUNS=...` | RST tables |
| Idle share of every register group in the workload and its kernel window | `make idle-shares` | `build/idle_share/idle_shares.rst` |
| Power targets of release 3.2.1 | `make check-power` | |
| Gates with two inputs on one net, with their slack | `make shared-inputs-partition shared-inputs-top` | `build/shared_inputs/` |
| A release timed at other constraints, failing endpoints by path class | `make period-study STUDY_PARTITION=... STUDY_TOP=... STUDY_VIEWS=...` (`scripts/period_study.mk`) | `build/period_study/summary.txt` |
| Memory table | `make memory-table-doc` | the tables of `doc/memory_table.rst` |
| Pictures | `make pictures` | `doc/images/` |
| Reference model self-test | `python3 model/test_model.py` | |
| Equivalence, synthesized and placed | `make equivalence`, `make equivalence-placed-partition` | |

`make signoff` builds both levels from the RTL to GDS, proves the fold, runs the reset and
stream-range benches on the RTL and on the routed netlists, runs each level's own checks ahead of
its whole sign-off run, both runs one after the other, each with its kernel-window run behind it,
flat timing in both modes, the SLVT and IR-sum checks, the power targets and the memory table. It
took 3,212 s in run U5 from an empty build folder, on 15 cores with `SIGNOFF_CORES=6`; the
release bars then took 728 s (partition) and 1,061 s (top), and the hand-off 456 s beside them.
The proof against release 3.0's RTL runs at 8a4fea5 (release 3.1).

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
