# Dillweed-VLA

Dillweed-VLA is the 16-lane vector datapath of a camera SoC's vision processor, on ASAP7 at
900 MHz. It takes one decoded move bundle per cycle from the scalar sequencer on a 96-bit
valid/ready link, runs it in lock step on four hardened partitions of four 16-bit lanes (register
bank, ALU, 16x16 multiply-accumulate, vectoring CORDIC and a local memory), and returns a 16-bit
lane-flag word. A central spine holds the bundle transport, a 16-by-16 shuffle crossbar and a
shared memory of 512 rows of 256 bits, filled and drained by two 256-bit AXI4-Stream ports.
Configuration arrives on the chip's register ring. The design has 24 fakeram_256x64 macros.

![Placed top level](doc/images/vla_top_placed.png)

The top level after placement: four partitions around the spine, the shared memory in two
stacks on the spine's east side, and the monitor keep-out north-west of the centre.

Both levels pass a whole sign-off run: `SIGNOFF PASS vla_partition` at commit 908cb00 and
`SIGNOFF PASS vla_top` at commit 2e55636 (excerpts in `runs/signoff/`). The partition's own bench
was added after its whole run and has passed the partition's design, bench, coverage and mutant
checks since, but the partition's whole run has not been repeated with it. Figures that involve the
fakeram_256x64 macro rest on its typical-only view and are estimates.

The RTL is frozen at commit 62fa959. The partition is 95.742 x 130.68 um (12,511.6 um2) and the
top 273.24 um square (74,660.1 um2), derived in the specification's Floorplan section.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner with OCV | 900 MHz (1.111 ns) | partition: setup +16.1 ps (SS), hold +11.3 ps (FF); top: setup +97.8 ps, hold +4.2 ps | sign-off of each level |
| Flat timing across the hierarchy | no negative slack | setup +35.3 ps (SS), hold +10.0 ps (FF) | `make flat-timing` on the sign-off runs |
| Bundles per cycle | at least 1 | 1.000 | bench `test=workload`, commit f4d3348 |
| Shuffles per cycle | at least 1 | 1.000 | bench `test=workload` |
| CORDIC results per cycle | at least 4 | 4.000 | bench `test=workload` |
| Local load, shared load, shuffle latency | at most 5 cycles | 5, 5, 5 | bench `test=latency` |
| Partition utilization | 54% | 53.8% placed | run P1 |
| Channel between partitions | at most 12 um | 11.88 um | run P3, floorplan check |
| Top outline | square | 273.24 x 273.24 um | run P3 |
| SLVT share | at most 32% per level | 5.1% partition, 0.1% top | `make check-levels` on the sign-off netlists |
| Partition cells | planned 27,000 (limit 54,000) | 24,161 | synthesis |
| Top cells | planned 13,000 (limit 26,000) | 13,108 | synthesis |
| Partition static IR drop | at most 1.0% per rail (the partition's share of 3%) | 0.53% | partition sign-off |
| Partition DRC, LVS, antennas | no violation | 0 markers, LVS clean, no antenna rules in the kit | partition sign-off |
| Partition power, workload | | 24.2 mW | partition sign-off |
| Top static IR drop | at most 2.0% per rail (the top's share) | 1.14% VDD, 1.12% VSS | top sign-off |
| Both levels' IR drop together | at most 3% per rail | 1.67% | `make check-levels` |
| Top DRC, LVS | no violation | clean (DRC on 157 of 784 windows, as the command samples ASAP7) | top sign-off |
| Workload power, top with partitions | | 137.0 mW | top sign-off |

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench, coverage and mutant
checks on the top's bench, the partition's flow through placement with its floorplan check, the
proof that the placed partition's netlist equals the RTL, and the early sign-off of both levels.
`make signoff` builds both levels to GDS and runs both whole sign-off runs and the own checks, one after the other. It has not been run as a single target yet; its steps were run one by one for the figures above. Other targets: `make synth`, `make place-partition`, `make place-top`, `make scan-shift`,
`make reset-4state`, `make equivalence`.

Required tools: the machine's `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, OpenROAD, Verilator, KLayout,
Python 3 and GNU make. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` may
be a link to a cache folder.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/cases/` | the top-level testbench, the memory and clock-gate models, and the generated cases |
| `model/` | the reference model and the case generator |
| `constraints/` | SDC of each level and mode |
| `flow/` | the layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset) and the picture |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, workload, integration notes |
| `runs/` | the table of runs and their records |
