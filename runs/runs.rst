Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 10% on the macros, 33 ps setup uncertainty and the scan flops in, with ideal clocks
before the clock tree. Area is the placed standard-cell and macro area. A dash is a figure that
the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 8 8 9 8 12 11

   * - Run
     - Level and commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - partition, 4de7ae9
     - synthesis
     - +1 (estimate)
     - -
     - -
     - -
     - -
     - 5,729
     - `Register bank depth`_
   * - S2
     - partition, db4be7a
     - synthesis
     - +3 (estimate)
     - -
     - -
     - -
     - -
     - 5,763
     - `Partition timing in the RTL`_
   * - P1
     - partition, db4be7a
     - placement
     - +37.2
     - 0
     - -
     - 0.4% of bins
     - -
     - 6,731
     - `First placement`_
   * - P2
     - top, 6f44934
     - placement
     - +100.5
     - 0
     - -
     - 0.2% of bins
     - -
     - 58,043 die
     - `First placement`_
   * - P3
     - top, 62fa959
     - placement
     - +76.1
     - 0
     - -
     - -
     - -
     - 58,404 die
     - `Stream-in input path`_
   * - R1
     - partition, 908cb00
     - sign-off
     - +16.1 (SS)
     - 0
     - +11.3 (FF)
     - 1 edge at global route
     - 0
     - 6,799
     - `Partition back end`_
   * - R2
     - top, before 2e55636
     - sign-off, run 1
     - -
     - -
     - -32.7 (removal, shift)
     - -
     - many
     - -
     - `Top back end`_
   * - R3
     - top, 2e55636
     - sign-off, run 4
     - +97.8 (SS)
     - 0
     - +4.2 (FF)
     - 12 tracks on M6
     - 0
     - 74,660 die
     - `Top back end`_
   * - E1
     - partition, R1 database
     - ECO stage
     - +25.5 (SS)
     - 0
     - +10.2 (FF)
     - -
     - 0
     - as R1
     - `Post-route ECO stage`_
   * - E2
     - top, R3 database
     - ECO stage
     - +86.7 (SS)
     - 0
     - +3.5 (FF)
     - -
     - 0
     - as R3
     - `Post-route ECO stage`_
   * - E3
     - partition, R1 copy with hold misses planted
     - ECO stage, sign-off slack
     - +16.1 (SS)
     - 0
     - +11.3 (FF)
     - -
     - 0
     - +55 buffers
     - `Post-route ECO stage`_
   * - R4
     - top, 12fbd2e and the changes in `Top closure`_
     - trial sign-off (slack, clocks, electrical)
     - +92.6 (SS)
     - 0
     - +11.4 (FF)
     - 4 tracks on M6 at global route
     - 0
     - 74,660 die
     - `Top closure`_
   * - B1
     - top, 6f44934
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - `Stream rates`_

Register bank depth
-------------------

The trial synthesis of the partition at the planned depth of 16 gave 23,639 cells against the
planned 27,000. At 24 entries it gave 24,301, and at 12 entries 22,983. The register bank depth is
the sizing parameter that the specification allows within 12 to 24, so we set it to 24, the depth
nearest the planned size. Every entry is addressable by the 5-bit register fields.

The worst path before repair was then the register bank's write data, which fans out to 24
entries (-239 ps). The synthesis estimate of the layout met the clock by 1 ps, which is no margin
for the scan flops, wires and derates that placement adds.

Partition timing in the RTL
---------------------------

We removed work from the tight stages without changing a latency:

* the register bank's read and write selects are decoded before the T1 register into one-hot
  registers, so the write data multiplexer is an AND-OR and the decode leaves the critical cycle;
* the CORDIC's fold result loads the iteration registers directly, and the pass selects are
  one-hot, so the two chained iterations no longer start behind a multiplexer;
* the absolute difference uses a parallel B - A instead of negating A - B;
* each lane has its own copy of the MAC readout configuration.

Old and new RTL were run side by side for 1.6 million random cycles with stalls at depths 12, 16
and 24 and compared at every port on every cycle, with no difference. No formal proof of the
change was run. The worst slack before repair went from -239 ps to -144 ps, and the MAC's partial
product stage (-79 ps) and the CORDIC's gain stage were left as they were.

First placement
---------------

The first partition floorplan had a fixed outline. Each new netlist moved the cell area, and
placed utilization reached 57.2%, so the floorplan stage now derives the outline from the netlist
(see the specification's Floorplan section). With 1,773 sites by 484 rows the placed partition
reached 53.8% utilization and +37.2 ps of setup slack. Its worst path is the CORDIC's gain stage
(``u_lane2.u_cordic.final_x[0]`` to ``gain_b[14]``, 29 stages), followed within a few ps by the MAC
accumulator and the CORDIC iteration. A placement density of 0.56 instead of 0.62 cost about
25 ps, so 0.62 stays. The global-route estimate at placement used 18.2% of the routing resources,
with 0.4% of the bins over capacity.

The top, on the partition's placement-level abstract, placed with +100.5 ps. Its worst path is
``s_axis_tvalid`` to ``u_stream_in.ready``. Hold, clock trees and routing were not run in these
runs.

Stream rates
------------

The first workload run passed every check but measured 0.573 bundles, 0.573 shuffles and 2.291
results per cycle. Stream-out sent one beat every three cycles, because it issued a macro read
only into an empty beat register and the read data lands two cycles later. The Sobel kernel needs
0.5 beats per cycle out and 0.25 in.

Stream-out now reads whenever its beat register, the reads in flight and two skid registers hold
fewer than three rows, and stream-in holds two beats. One more cycle was lost at each ``wait
tile`` bundle that found its tile already complete. ``bundle_ready`` now falls only while a wait is
actually held. The workload run then gave 1.000 bundles, 1.000 shuffles and 4.000 results per
cycle (256 bundles and 128 beats in 256 cycles), at commit f4d3348.

Stream-in input path
--------------------

After the streams were brought to one beat per cycle, the top placed with WNS -160.1 ps and TNS
-390.6 ps. Every failing endpoint was in stream-in, starting at ``s_axis_tvalid``, which arrives
550 ps into the cycle:

::

    s_axis_tvalid -> accept AND -> two slew buffers -> ... 13 gates ... -> u_stream_in.ready/D
    arrival 1196.0 ps, required 1035.9 ps, slack -160.1 ps

The accepted beat fed the row and tile arithmetic, and the next value of ``s_axis_tready`` was
computed from those sums. Stream-in now computes every next state for both outcomes from its
registers and selects with the accept at the register. Old and new modules ran side by side for
1,000,000 random cycles with no difference at any port. The top then placed with WNS +76.1 ps
and TNS 0. The worst path is now ``m_axis_tready`` to ``u_stream_out.m_axis_tdata``.

Partition back end
------------------

The clock tree is built from LVT buffers with the clock wires estimated on M5, skew bounded at
25 ps and slew at 45 ps. The four local macros are taken off the tree before it is built and
hung on their own buffers from the root's net afterwards, which clocks them 4 to 6 ps ahead of
their input registers at the fast corner. Timing repair then runs at the slow and fast corners
together with the SDC read again after the tree, so the port budgets follow the mean clock
arrival.

A first route found one M4 spacing violation between the two macro pairs, which had been placed
20 nm apart. The floorplan now leaves 0.108 um between them, and the partition routed with no
violation.

==========================  ===============  ===============  ========
Stage                       Setup SS / FF    Hold SS / FF     Overflow
==========================  ===============  ===============  ========
clock tree, estimated RC    +26.8 / +166.0   +27.6 / +10.0
global route                +16.4 / +164.2   +15.8 / -0.2     1 edge
after global-route repair   +24.1 / +159.2   +30.4 / +10.5
detailed route, extracted   +25.5 / +156.1   +29.4 / +10.2
whole sign-off              +16.1 / +148.3   +28.7 / +11.3
==========================  ===============  ===============  ========

Figures are in ps. The whole sign-off run at commit 908cb00 passed every check (``SIGNOFF PASS
vla_partition``): insertion delay 177 ps at the slow corner, skew 31 ps, clock slew 32.5 ps at the
typical corner, port skew 16.1 ps, static IR drop 0.53% on each rail (limit 1.0%), workload power
24.2 mW, no DRC marker beyond the stock ones, LVS and routing clean. DRC ran on 36 of the die's
140 windows, as the command does for ASAP7, and LVS extracts no devices on ASAP7. The mutant draw
of this run left seven survivors within the bars, which get tests of their own.

Top back end
------------

The top's tree runs from ``core_clk`` on the north edge down the spine. The partitions' clock pins
stay on it as sinks, balanced with the insertion delay of their routed views (177 ps at the slow
corner). The eight shared macros are taken off before the tree is built and fed from their own
buffers afterwards, which clocks them 28 to 61 ps ahead of the mean register arrival at the slow
corner and 12 to 31 ps at the fast corner. That is more lead than planned, and setup still holds.

The first whole sign-off run of the top failed six checks:

* ``structure``: ``bundle_data[0]`` is unread. The bit is reserved by the bundle format, so it is
  listed with that reason.
* ``crossings``: the core's reset state, which the ring node reads through a plain synchronizer,
  had no entry. It is listed as a synchronizer crossing.
* ``lvs`` and most of ``drc``: the GDS merge placed the three mirrored partition copies wrongly,
  because the reader resolved a relative LEF path differently. The merge now takes absolute paths.
* ``slack``: removal at the reset synchronizers missed by up to 32.7 ps in the shift mode, which
  the flow did not repair because the functional constraints drop hold from the reset ports. Five
  buffers now precede the synchronizers' clear pins.
* ``ir``: 2.50% on VDD and 2.52% on VSS against the top's 2.0%, at the shared macros. M7 straps
  were added under the M9 straps and the M8 and M9 pitch was halved to 10.8 um.

The second run lost only the port buffer of ``s_axis_tvalid`` (repair had removed it), the third a
2.7 ps removal miss at the fast corner. The fourth passed every check but ``record``: setup
+97.8 ps, hold +4.2 ps, IR drop 1.14% (VDD) and 1.12% (VSS), power 137.0 mW. Global route left
12 tracks of overflow on M6 between the paired shared macros, and detailed route finished with no
violation. DRC ran on 157 of the die's 784 windows, as the command samples ASAP7.

Flat timing across the hierarchy, from both levels' sign-off netlists and parasitics, gave
+35.3 ps of setup at the slow corner (inside a partition's CORDIC) and +10.0 ps of hold at the
fast corner. Paths across the boundary kept at least 326 ps of setup: the top used at most 40.4%
of the period against its 70%, and a partition at most 16.6% against its 30%. Paths to and from
the top's ports were reported by that script but not judged. Flat timing below judges them.

Post-route ECO stage
--------------------

The ECO stage (``9_eco``) runs on the routed database of each level and writes the database that
the hand-off is made from: ``final.def``, the GDS and the partition's layout and timing views. It
extracts the routed wires once and reads the result back for the slow and the fast corner. It then
counts the endpoints with negative setup or hold slack at either corner and the slew, capacitance
and fanout violators. With none, the routed database and DEF are copied under the stage's name
unchanged, and the log says so. Otherwise the stage works as follows:

* only the checks that fail are repaired, on global-route estimates, to the level's margins of
  10 ps for setup and hold;
* cells that the repair left alone are locked while the new and resized cells are legalized;
* every net whose pins changed, or that reaches a new, resized or moved cell, loses its wire and
  is routed again by an incremental global route and the detailed router;
* the stage stops if the router leaves a violation, and writes no database;
* fill, the supply connections, a new extraction and the corner report follow, as at the route
  stage.

``make eco-partition`` and ``make eco-top`` run the stage alone, and ``make signoff`` runs it ahead
of the GDS. The route targets now stop at the route stage.

In this run neither level had anything to repair. The figures are the stage's own, on the flow's
extraction:

==========================  ===============  ===============  ==========  =================
Level                       Setup SS / FF    Hold SS / FF     Violations  Result
==========================  ===============  ===============  ==========  =================
partition, R1 database      +25.5 / +156.1   +29.4 / +10.2    0           copy of the route
top, R3 database            +86.7 / +290.9   +16.7 / +3.5     0           copy of the route
==========================  ===============  ===============  ==========  =================

::

    9_eco: violations setup 0, hold 0, slew 0, capacitance 0, fanout 0, repair margins setup 10 ps and hold 10 ps
    9_eco: no violation at either corner, design unchanged, 9_eco is a copy of 8_route

On both levels ``9_eco.odb``, ``9_eco.def`` and ``final.def`` are byte for byte the route stage's
files (the partition's DEF has SHA-256 ``2cd80f4a...``). The partition's LEF and its three timing
views, written again from ``9_eco.odb``, are identical to those from the route, and so are both
GDS files. The stage took about 5 s on each level, with four threads. Note that the top's
fast-corner hold of +3.5 ps lies under its 10 ps margin. The stage repairs only negative slack,
as the route stage does, so the top that passed sign-off in R3 is left as it is.

We planted hold misses on a copy of the partition's routed database to run the repair once
(``tests/cases/eco_hold_plant.tcl``). The script removes the 29 hold buffers that lie on the 20
worst hold paths at the fast corner and routes the copy again, with no violation from the router.
Most of those paths run from an input port to its first register (``config_mac_shift`` to
``mac_shift``, ``bundle_lane`` to ``t1_bundle``). The ten worst misses that result all run from
``bundle_lane`` to ``t1_bundle``. The script runs like a flow stage, with ``LEVEL``, ``BUILD_DIR``
and ``SDC`` set and ``BUILD_DIR`` holding a copy of ``8_route.odb`` and ``8_route.def``. The stage
then ran on the copy through make, with the route stage held as it was::

    make BUILD=build/eco_demo THREADS=4 -o build/eco_demo/vla_partition/8_route.odb \
        build/eco_demo/vla_partition/final.def

Both copies then went through sign-off's slack check.

==========================  =================  =================  =================
Figure                      Planted copy       After the ECO      R1 database
==========================  =================  =================  =================
stage, setup SS / FF        +25.5 / +156.1     +25.4 / +156.1     +25.5 / +156.1
stage, hold SS              -25.2 (TNS -332)   +29.4              +29.4
stage, hold FF              -21.3 (TNS -291)   +10.2              +10.2
stage, hold endpoints miss  15                 0                  0
sign-off slack              FAIL               PASS               PASS
sign-off setup / hold       +16.1 / -14.1      +16.1 / +11.3      +16.1 / +11.3
sign-off hold misses        14 of 8,374        0                  0
==========================  =================  =================  =================

::

    9_eco: violations setup 0, hold 15, slew 0, capacitance 0, fanout 0, repair margins setup 10 ps and hold 10 ps
    9_eco: 55 cells added, 0 removed, 5 resized, 0 moved, 104 nets to route again
    9_eco: fast corner, worst setup slack  156.1 ps, worst hold slack   10.2 ps
    9_eco: design repaired, 0 violations left

Sign-off's worst planted miss was ``bundle_lane[26]`` to ``t1_bundle[26]`` at -14.1 ps (FF), in the
functional and shift modes alike. The detailed router started from 4 violations on the rerouted
nets and ended with none. The repaired copy also passed sign-off's electrical and routing checks.
The stage took 9 s and the whole make call 16 s.

Two earlier versions of the repair step were dropped:

* Hold repair on the extracted annotation inserted 333 buffers and resized 62 cells for 16
  endpoints under the margin, because it padded endpoints that had not missed. On global-route
  estimates it inserted 55.
* A setup repair called with no failing endpoint still resized 255 cells and took setup from
  +25.5 to +21.6 ps, so each repair runs only when its own check fails.

The router check of the stage was seen to fail once. With the router cut to its first pass, the
stage stopped with ``detailed route left 10 violations`` and wrote no database.

Sign-off's slack, electrical and routing checks passed on the partition's ECO result (run
``eco_trial``, ``SIGNOFF PARTIAL``, setup +16.1 ps and hold +11.3 ps, as in R1). No whole sign-off
run was made after the change, and the top went through none of sign-off's checks. The following
are not covered:

* The stage times the functional mode only, as the route stage does. Hold in the shift mode is
  left to sign-off.
* The top's stages read the partition's slow timing view at both corners, so the fast-corner
  hold of paths out of a partition used the slow clock-to-output. The top's stages now read each
  corner's own view. With that alone the top's flow reads +8.3 ps of hold at FF on the R3 layout
  flow, against +3.5 ps before.
* The repair has run on the partition copy only, never at the top.
* The stage has no recovery for a router that finds no access to a pin. The stage stops there,
  and the nets concerned would have to lose their wires by hand.
* The route stage still writes a ``final.def`` of its own. The make rule replaces it with the ECO
  stage's DEF whenever the two differ.

Flat timing
-----------

The first flat script timed the top's port paths at -6.1 ps of hold at the fast corner and left
them out of its verdict. Its port budgets counted from the mean clock arrival over every register
of the flat netlist, and the partitions' registers, clocked earlier than the top's, pulled that
mean 8.5 ps ahead of the reference of the top's own sign-off (23.0 ps at the slow corner). It
also read the parasitics only after the constraints, so the mean was taken without wires.

``make flat-timing`` now reads the parasitics before the constraints and again after them, and
cuts the partitions' clock pins while the SDC is read, so the helper's mean covers the top's own
registers alone. The mean comes out at 343.9 ps (SS) and 206.2 ps (FF), equal to the top's
sign-off run at commit 2e55636. The SEQ libraries are the sign-off run's copies. Each corner runs
in a session of its own and judges setup and hold by path class, and the worst of all path ends
must fall in one of the classes. Any negative slack fails, and so do a missing input, a loaded
net without parasitics, a partition register without a clock, a port delay without a reference
in the top, an unreadable figure or a session that ends without its PASS line.

The run below reads the sign-off runs of the partition (908cb00) and the top (2e55636). Both
corners pass. Figures are in ps.

=====================  ========  ========  ========  ========
Class                  Setup SS  Hold SS   Setup FF  Hold FF
=====================  ========  ========  ========  ========
Inside a partition     +35.3     +28.8     +499.4    +11.3
Partition to top       +449.1    +74.7     +750.0    +11.9
Top to partition       +326.5    +182.7    +700.2    +73.6
Partition to partition no path   no path   no path   no path
Top                    +94.7     +38.8     +585.8    +10.0
From the inputs        +101.7    +22.0     +291.6    +2.7
To the outputs         +211.3    +101.8    +429.6    +47.2
=====================  ========  ========  ========  ========

The worst paths of the judged checks are these:

* inside a partition, setup at SS: ``u_lane1.u_cordic.iterate_x[7]`` to ``final_x[19]``, the same
  in all four copies
* inside a partition, hold at FF: ``u_lane3.shuffle_source[0]`` to the scan input of
  ``u_lane3.shared_load[2]``
* partition to top, hold at FF: ``u_part_se/u_lane2.store_operand[5]`` to ``wd_in[37]`` of
  ``u_shared_mem.u_bank1_slice3.u_macro``
* top to partition, setup at SS: ``u_transport.bundle_word[77]`` to
  ``u_part_se/write_select[13]``
* top, setup at SS: ``u_stream_in.tiles_taken[1]`` to ``u_stream_in.ready``
* inputs, setup at SS: ``s_axis_tvalid`` to the enable of ``u_stream_in.u_first_gate``
* inputs, hold at FF: ``s_axis_tdata[164]`` to ``u_stream_in.second_data[164]``

The worst port hold went from -6.1 to +2.7 ps. As a cross-check, the same script ran in OpenSTA
3.1.0 on the same inputs, through a small local wrapper that stands in for two commands it lacks
and is not part of the project. It matched the router's timer within 1 ps inside the partitions
and across the boundary, and the top's sign-off within 0.2 ps on the top's own paths at SS:

==========================================  ==============  =======  ========
Path (ps)                                   Router's timer  OpenSTA  Sign-off
==========================================  ==============  =======  ========
``s_axis_tvalid``, setup SS                 +101.7          +97.9    +97.8
``s_axis_tdata[164]``, hold SS              +22.0           +18.1    +18.2
``s_axis_tdata[164]``, hold FF              +2.7            +2.7     +4.2
``m_axis_tdata[96]``, setup SS              +211.3          +241.4   +241.6
``scan_out[39]``, hold SS                   +101.8          +115.1   +115.1
``u_stream_in.ready``, setup SS             +94.7           +108.9   +108.9
==========================================  ==============  =======  ========

Three causes account for the gaps. The router's timer adds a delay where one net drives several
inputs of a cell (10.9 ps on ``u_stream_in._1956_``, an OA332x1 whose A1, B1 and C1 share a net),
which OpenSTA does not. At setup on an output, the router's timer counts the required time from the
reference register's early arrival plus the reconvergence credit, as for a capturing register,
where OpenSTA takes its late arrival. On ``m_axis_tdata[96]`` that is 28.3 ps, with equal data
arrivals in both timers. Output hold differs in the same direction (13.3 ps on ``scan_out[39]``)
and was not traced further. On an input, both take the late arrival for setup and the early one for
hold, but the register that the SDC helper picks as the reference differs. Many registers sit
within 0.1 ps of the mean, and the pick fell on ``u_shuffle.select[21]`` in the router's timer,
``u_stream_out.m_axis_tdata[251]`` in OpenSTA and ``m_axis_tdata[226]`` in sign-off at SS. The
early and late arrivals of the first two span 45.7 ps and 53.4 ps, so the input slacks move by
about 4 ps with the pick, and the fast corner's input hold reads 1.5 ps less than in sign-off in
both timers. Flat timing is the more pessimistic of the two on every row above but the inputs at
the slow corner, where it reads 3.8 ps (setup) and 3.9 ps (hold) better than sign-off.

``tests/faults/late_stream_valid.patch`` puts 200 ps of wire delay on ``s_axis_tvalid``. Planted
in a copy of the project with the sign-off runs' netlists, parasitics and libraries, outside the
sign-off run's own fault check, it failed the slow corner while the clean copy passed both:

.. code-block:: text

   from inputs            setup     -94.6  s_axis_tvalid -> u_stream_in.u_first_gate.u_icg/ENA
   FAIL flat timing slow corner: negative setup slack -94.6 ps, worst in class from inputs from s_axis_tvalid to u_stream_in.u_first_gate.u_icg/ENA
   PASS flat timing fast corner

The fault is planted by hand and not listed in the top's sign-off configuration. A sign-off
run plants its faults in a copy that holds only the report of each earlier run, not its netlists
and parasitics, and the top's own run is still in progress when its faults are planted. A trial of
the entry (``--only faults``) failed on the clean copy for that reason.

A missing parasitics file, a session with no report and three port nets cut from the partition's
fast SPEF were planted the same way. The first two failed. The third passed, because the timer
counts a net as annotated by its driver, and the top's SPEF covers the driver's side of every
boundary net. The partition's side is held to the partition's own sign-off run. The typical
corner, the shift mode, pulse widths and minimum periods are not timed flat.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/vla_partition`` and
``build/handoff/vla_top``, all from the routed database of the stage that ``HANDOFF_STAGE`` names
(the post-route ECO stage, ``9_eco``). Each level has one router session
for the two netlists, the DEF of the GDS and the abstract, and one session a corner for the SPEF
and the Liberty model, so that no view carries another corner's arcs. The top's sessions read the
partition through the partition's hand-off views of the same corner. The GDS is merged as for
sign-off, with the partition's GDS placed four times in the top's.

The run was made at commit 12fbd2e from the routed databases that the last whole sign-off runs
read. The DEF written from each is byte-identical to the one its sign-off run exported, both GDS
files are byte-identical to those that the sign-off configurations name, and the partition's LEF
and Liberty views equal those that the top was built and signed off against, apart from the
generator line. The copied build's stage stamps predate the frozen-outline
settings, so make was kept from rebuilding the layout with ``-o`` on both ``8_route.odb`` files
(``make THREADS=4 -o build/vla_partition/8_route.odb -o build/vla_top/8_route.odb handoff``). From
an empty ``build/handoff`` it took 5 min 0 s, and ``make handoff-signoff-comparison`` 46 s more.

==============================================  =============  =======
Step (seconds)                                  vla_partition  vla_top
==============================================  =============  =======
netlists, DEF and abstract                      1              2
GDS merge                                       3              8
three corner sessions (SPEF, Liberty, SDC)      17             14
router read-back (two netlists, abstract)       0              0
timer read-back (two modes, three corners)      127            79
model and routed figures (three corners)        -              46
==============================================  =============  =======

We decided the following:

* The SDC of each mode is the level's own SDC with its budget helper replaced by the register
  clock pin that the helper picks at the slow corner: ``u_stream_out.m_axis_tdata[73]$_DFF_P_/CLK``
  (``core_clk``) and ``u_ring_node.patterns[237]$_SDFFE_PP1P_/CLK`` (``ring_clk``) at the top,
  ``u_local_mem.address[2]$_DFFE_PP_/CLK`` in the partition. The chip's timer then needs nothing
  outside the views, and the budgets keep their reference.
* The three SPEF files carry the same parasitics (97 of 766,853 lines differ in the last digit),
  because the kit's extraction rules have one RC corner. One file a corner keeps the set complete.
* The Liberty models give the clock insertion as clock tree path arcs, which a timer counts only
  with propagated clocks. Their setup and hold arcs already hold the 5% derates of the block's own
  paths. Their clock-to-output arcs do not, and take the timer's cell derate.

Read-back
~~~~~~~~~

The router linked both netlists of each level (215,951 instances in the partition, 502,678 at the
top, fill and taps included) and the abstract under a shell with one instance. The abstract check
found every port bit as a pin on its edge (365 in the partition, 785 at the top), the supplies on
M6 (90 shapes a rail) and M9 (25 a rail), and the routing layers blocked. The timer linked each
netlist with the cells, the macro and the partition views of each corner, read the SPEF (23
drivers in the partition and 7 at the top have no parasitics, all on nets without a load) and
each mode's SDC with the driving cells in. The table gives setup and hold slack:

=============  =====  ===============  ===============  ===============
Level          Mode   Slow (ps)        Typical (ps)     Fast (ps)
=============  =====  ===============  ===============  ===============
vla_partition  func   +13.7 / +29.4    +102.3 / +19.9   +147.8 / +11.8
vla_partition  shift  +2754.2 / +29.4  +2824.6 / +19.9  +2861.9 / +11.8
vla_top        func   +98.6 / +16.6    +222.1 / +8.3    +291.0 / +3.4
vla_top        shift  +1474.4 / +33.0  +1633.0 / +15.8  +1721.7 / +11.3
=============  =====  ===============  ===============  ===============

The sign-off runs gave +16.1 ps setup and +11.3 ps hold for the partition and +97.8 ps and +4.2 ps
for the top. The differences come from the extraction, which is the router's here and sign-off's
own there.

Liberty model against the routed timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each port group of the top, the timer gave the worst figure at each corner twice: from the
routed netlist with the hand-off SPEF, and from the Liberty model in a shell with the same ports.
Both sides read the functional SDC up to its port budgets, with propagated clocks, no uncertainty
and every port of a group at zero delay from its clock's pin. An input's setup figure is then the
period less the slack and its hold figure the negated slack. An output's figures are its latest
(max) and earliest (min) clock-to-output delays. The table gives routed and model figures, and the
step fails where they differ by more than 5 ps.

=============  ======  ===============  ===============  ===============
Group          Figure  Slow (ps)        Typical (ps)     Fast (ps)
=============  ======  ===============  ===============  ===============
bundle_in      setup   104.4 / 105.2    48.1 / 48.6      21.2 / 21.6
bundle_in      hold    281.2 / 281.6    214.1 / 214.5    175.4 / 175.6
stream_in      setup   53.6 / 53.5      27.4 / 27.3      13.0 / 13.0
stream_in      hold    294.1 / 294.2    218.5 / 218.6    176.9 / 177.0
m_axis_tready  setup   27.1 / 27.2      7.8 / 7.9        3.9 / 3.9
m_axis_tready  hold    248.7 / 248.8    190.5 / 190.9    158.3 / 158.5
ring_in        setup   1009.7 / 1010.2  661.8 / 662.2    472.6 / 472.8
ring_in        hold    28.7 / 28.6      27.2 / 27.2      27.7 / 27.8
bundle_ready   max     628.3 / 627.7    447.4 / 446.8    345.3 / 344.8
bundle_ready   min     510.3 / 510.8    369.7 / 370.1    289.5 / 289.9
flags          max     608.2 / 608.9    435.5 / 435.9    337.2 / 337.5
flags          min     467.0 / 466.7    339.4 / 339.3    265.9 / 265.9
s_axis_tready  max     656.8 / 657.3    466.2 / 466.5    358.6 / 359.0
s_axis_tready  min     546.3 / 546.8    392.9 / 393.4    304.7 / 305.1
stream_out     max     744.0 / 744.5    516.1 / 516.6    388.6 / 389.1
stream_out     min     444.9 / 444.9    322.6 / 322.6    252.9 / 252.9
ring_out       max     486.3 / 486.6    336.3 / 336.6    251.6 / 252.1
ring_out       min     196.4 / 196.4    139.3 / 139.3    106.6 / 106.6
=============  ======  ===============  ===============  ===============

The largest difference is 0.8 ps. The input hold figures are large because they count from the
clock pin, and the late clock reaches the input registers about 370 ps after it at the slow corner.

``make handoff-signoff-comparison`` repeats the routed side with the netlist and the SS, TT and FF
parasitics of the top's last whole sign-off run. It fails on six figures:

=======  =============  ======  ==============  ===========  ==========
Corner   Group          Figure  Sign-off (ps)   Model (ps)   Difference
=======  =============  ======  ==============  ===========  ==========
slow     ring_in        setup   986.0           1010.2       +24.2
typical  ring_in        setup   645.8           662.2        +16.4
fast     ring_in        setup   461.8           472.8        +11.0
slow     s_axis_tready  max     651.6           657.3        +5.7
slow     bundle_in      setup   100.1           105.2        +5.1
slow     s_axis_tready  min     541.7           546.8        +5.1
=======  =============  ======  ==============  ===========  ==========

The router's extraction reads about 3% more wire capacitance than sign-off's. On the ring_in path
(``ring_in_data[16]`` to ``u_ring_node.patterns[126]``, twenty stages) every net shows it, and the
arrival grows from 5151.8 to 5174.6 ps. The model therefore errs towards pessimism on setup. On hold
it is optimistic by at most 2.7 ps (``m_axis_tready`` input hold at the typical corner) and 2.4 ps
at the fast corner. The misses stay recorded here. The model agrees with the SPEF that is handed
off with it, and making the two extractions agree is outside this work.

Bad inputs
~~~~~~~~~~

Each check was seen to fail once:

* An emptied ``vla_top_typical.spef`` stopped make at the views:
  ``view vla_top_typical.spef of vla_top is missing or empty``.
* The abstract with the pin ``flag_word[3]`` deleted linked in the router with a warning only
  (``the LEF of vla_top lacks bits of port flag_word``). The abstract check failed it:
  ``port flag_word[3] has no pin in the abstract`` and ``784 signal pins for 785 port bits``.
* The slow model with the setup arc of ``bundle_valid`` raised by 10 ps failed the comparison:
  ``slow bundle_in setup: +10.8 ps`` against the 5 ps tolerance.

Not covered
~~~~~~~~~~~

* The router warns that ``write_timing_model`` leaves out exceptions with ``-to``, which are the
  top's clock-crossing bounds. Paths between the clocks may read too tight in the model.
* The comparison covers the functional groups. Reset and scan ports and the shift mode are not
  compared, and the models are written for the functional mode only.
* The top's abstract blocks M8 and M9 as well, because its mesh occupies them. The chip lands on
  the M9 supply pins from above and routes nothing over the block below its bumps.
* The flow's own top sessions read the partition's slow view at every corner, fast-corner repair
  included. Sign-off and the hand-off sessions read the view of each corner.
* A view edited after it was written is not rebuilt by make until its step is forced again. The
  read-back catches the edit, because the views' checksums decide whether it runs.
* No DRC or LVS was run on the hand-off GDS. At this stage it is byte-identical to the GDS that the
  sign-off runs checked, which will not hold after the ECO stage until sign-off runs again.

Top closure
-----------

This run took up three items left by R3: the overflow of the top's global route, the lead of the
shared macros' clocks, and the thin hold at the fast corner. The changes are in the top's clock
tree script, its settings and the routing stage, on top of commit 12fbd2e and not yet committed.
The partition was routed again with the changed routing stage and gave the same figures as R1
(setup +25.5 ps and hold +10.2 ps on the flow's own extraction), because the new steps are set by
the top's settings alone. Its layout and slow timing views were written again from that layout
before the top ran.

Global-route overflow
~~~~~~~~~~~~~~~~~~~~~

The overflow sits on M6 over the pin edge of the bank 0 macros, between x = 148 and 151 um, in
every slice. Over a macro M1 to M4 are blocked and M5 and M7 are vertical, so M6 is the only layer
on which a wire can cross a stack. Bank 0 is turned MY so that its pins face the shared channel,
which puts the spine, where most of its drivers and loads are placed, behind the macro. The global
routes of R3 crossed the pin edge of slice 0's pair with 336 nets on M6: 219 between the channel
and the spine west of it, and 117 that go on across the channel, most of them to the north-east
partition's port edge. At six tracks per 0.57 um gcell after the router's 25% reserve, that edge
is full over nearly the whole height of the pair:

::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (150.4800, 110.5800) - (151.0500, 111.1500) on Layer -

The M7 straps that were added for IR are not the cause. On one placement a global route with every
M7 strap removed overflowed by 6 tracks, against none with them, and the M5 and M7 straps take no
M6 track.
The straps that do are the core grid's M6 straps, 0.288 um wide every 2.16 um, which hold 16% of
M6 over the macros. We tried the following, each from the floorplan through global route:

========================================================  ===========================  ============
Change                                                    First global route (M6)      Kept
========================================================  ===========================  ============
none (R3)                                                 12 tracks                    -
macro grid with its own M6 straps at half the count       9 tracks                     no
macro grid with M6 straps at a quarter of the count       0 to 3 tracks                no
pair gap 8.64 um instead of 4.32 um                       4 tracks                     no
pair gap 8.64 um and M6 reserve 15%                       none on M6, 1 track on M3    no
channel 6.804 um and M6 reserve 15%                       5 tracks                     no
M6 reserve 15% instead of 25% at the top                  2 to 4 tracks                yes
========================================================  ===========================  ============

The grid cannot give up M6 over the macros. With a quarter of the straps, a trial run of the
``ir`` group read 2.42% on VDD at ``u_bank1_slice1`` against the top's 2.0% (1.14% in R3), because
the macro grid's straps end at the macro's edge and meet only one M7 strap of their net. Half the
straps did not clear the overflow, so their drop was not measured. The wider gap and channel moved
the congestion into the stream nets at the south end of the lower stack and over bank 1. At the
top, M6 carries no cell pin, so its reserve was lowered to 15%, which is kept.

With these changes and the partition's own timing view at each corner (commit a338ecb), the
top's global route ends with no overflow: its extra iterations go from 292 tracks to 9 and then
to none, and the final congestion report has no edge over the adjusted capacity on any layer. The
hold pass on the extracted parasitics did not trigger, so there is no second global route. The
margin is thin, because the pin edge of bank 0 stays at its capacity: placements of the trials
above ended between none and 4 tracks.

The cause can be taken away by turning bank 0 so that its pins face the spine, which takes its
own 139 wires a macro off M6. We ran that once on the same commit, from the floorplan through
routing. The macro edges were then clear, and the single edge left (1 track) lay at the ring
node, at the west partitions' port edge in the mouth of the channel (95.2, 141.9 um). The flow
read +121.2 ps of setup and +13.8 ps of hold at FF, against +72.4 ps and +5.9 ps. It changes the
floorplan of the specification (pins of a pair facing a shared channel) and was judged only at
the route stage, so it is not taken into this release.

The partition's global route leaves 1 track over the adjusted capacity on one M4 edge, at
(63.3, 65.0) um in lane 0's logic, 24 um south of the second macro pair, with free tracks left
below the reserve. Timing-driven placement with the router's congestion estimate gave the same
placement, and a placement density of 0.56 instead of 0.62 gave 5 tracks. That target is not met
at the partition. Detailed route finished with no violation at both levels.

Shared macro clock lead
~~~~~~~~~~~~~~~~~~~~~~~

The lead is bounded by three paths, measured on the sign-off parasitics of R3 and taken back to a
lead of zero (macro clocked at the mean register arrival):

* Read paths, from the macro's clock through its 218 ps clock-to-output (240 ps with the 10%
  derate) to the first register, keep at least 503 ps of setup at SS. They need no lead.
* Macro inputs keep at least 198 ps of setup at SS, so a lead of up to about 190 ps costs nothing.
* The macro's 50 ps hold holds at every corner, because its view is typical only, while the
  registers that drive it get faster. The tightest input, ``u_shared_mem/u_bank1_slice3`` from
  ``u_part_se/shared_out_data``, had 13.3 ps of hold at a lead of 11.6 ps, so 1.7 ps at no lead.
  The repair's margin of 10 ps then needs a lead of at least 8.3 ps at FF.

We build the macros to 12 ps at FF, which keeps the 10 ps margin on every macro input without hold
cells, with 4 ps for the difference between the estimate and the extraction. Each stack now has a
branch of its own: a BUFx12 halfway between its two pairs, one BUFx12 between the facing clock
pins of each pair, and BUFx2 delay cells ahead of the first buffer. The script tries the tap from
the nearest leaf's input up to four levels higher with none to three delay cells of either Vt, and
keeps the combination nearest 12 ps at the fast corner (north stack: ``clknet_3_1_0_core_clk`` and
one LVT cell, 11.9 ps; south: ``clknet_3_2__f_core_clk`` and one RVT cell, 11.1 ps). The clock tree
stage fails when a stack is more than 4 ps off. With every wire of the branch short or lightly
loaded, the lead at the clock tree stage comes within 2 to 6 ps of the sign-off extraction, where
the first branches, with one buffer driving all four macros, read up to 20 ps more lead after
extraction than on the estimate.

Leads and spreads on the sign-off parasitics, in ps, before (R3) and after (R4):

=================  ============  ============  ============  ============
Macro              SS before     SS after      FF before     FF after
=================  ============  ============  ============  ============
bank 0, slice 0    44.2          27.9          23.4          15.3
bank 0, slice 1    59.8          28.7          30.4          16.0
bank 0, slice 2    31.2          19.9          16.9          13.1
bank 0, slice 3    25.1          20.0          10.8          13.3
bank 1, slice 0    46.0          28.8          24.8          16.1
bank 1, slice 1    59.7          30.1          30.3          17.4
bank 1, slice 2    30.1          21.4          15.8          14.5
bank 1, slice 3    26.1          20.6          11.6          13.8
spread, bank 0     34.7          8.8           19.6          2.9
spread, bank 1     33.6          9.5           18.7          3.6
=================  ============  ============  ============  ============

The mean register arrival is 345.1 ps at SS and 206.5 ps at FF. The four macros of a stack lie
within 1.0 ps of each other on the estimate. The spread within a bank is now the difference
between the stacks. At SS the north stack leads the south one by about 8 ps, because their taps
sit at different depths of the tree and the script holds the fast corner alone. The tightest input
is still ``u_bank1_slice3`` from ``u_part_se``, with 11.7 ps of hold at FF (13.3 ps in R3). Its
lead grew by 2.2 ps while its slack fell by 1.6 ps. The partition's clock pin moved 0.9 ps earlier
against the mean, and the rest lies in the path, which we did not examine further. The read paths
keep at least 499 ps of setup at SS.

Hold margin and the worst paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold of R3 (+4.2 ps at FF) was a class: stream-in data ports that land on a register through
their port buffer and one rebuffer, about 37 ps at FF. Their capture registers sit behind the stream
engine's clock gates and are clocked up to 25 ps after the register that the input delay is
referenced to. The ring's input ports followed at +10.6 ps. The flow repairs hold to 10 ps at the
clock tree stage, on placement estimates, and again at global route only when the slack is negative.
The estimate gives the short wire from the rebuffer to ``u_stream_in.second_data[164]`` 15.1 ps and
the extraction 7.6 ps, whose faster slew also raises the register's hold time by 2.1 ps:

::

    placement estimate   rebuffer2013/Y -> second_data[164]/D   15.1 ps   slack 15.8 ps
    extracted            rebuffer2013/Y -> second_data[164]/D    7.6 ps   slack  3.5 ps

The routing stage now repairs hold once more on the extracted parasitics, to 5 ps (the flow's
extraction read within 1 ps of sign-off's hold in these runs), and routes the design again from the
start, because an incremental route of the touched nets left overflow where the new cells stood. In
the final run that pass added 189 hold cells. The layout has 2,035 hold cells against 2,376 in R3.

The second thin class was removal at the ring reset synchronizer in the shift mode, from
``ring_rst_n`` (+11.3 ps in R3, +8.3 ps in the first trial of this run). Repair cannot see it,
because the functional constraints drop hold from the reset ports. ``core_rst_n`` already had five
delay cells ahead of its synchronizers, and ``ring_rst_n`` now has them too. The worst removal in
the shift mode is then +21.2 ps, from ``core_rst_n`` into ``u_north_gate_sync``.

No uncertainty, derate or budget was changed. Worst paths, before and after (the partition's
layout did not change):

=========  ==============  ==========================================================================
Level      Path            Start, end and the stages that dominate
=========  ==============  ==========================================================================
top        setup, R3       ``s_axis_tvalid`` to the enable of ``u_stream_in.u_first_gate``, +97.8 ps:
                           the 550 ps input budget, a slew and a port buffer and four gates, against
                           the gate's own clock pin, which the tree reaches 167 ps before the
                           register that the input delay is referenced to
top        setup, R4       the same path, +92.6 ps
top        hold, R3        ``s_axis_tdata[164]`` to ``u_stream_in.second_data[164]``, +4.2 ps at FF:
                           port buffer and rebuffer (37 ps) against a capture clock behind
                           ``u_second_gate`` and three buffer levels, 24.7 ps after the reference
top        hold, R4        ``ring_in_data[19]`` to ``u_ring_node.ring_out_data[19]``, +11.4 ps at FF
                           in both modes: the port buffer and one hold cell (33 ps) against a capture
                           leaf 10 ps after the input's reference register. The macro input of
                           ``u_bank1_slice3`` from ``u_part_se`` follows at +11.7 ps
partition  setup, R1       ``bundle_lane[75]`` to ``read_select_a[22]``, +16.1 ps: the 778 ps input
                           budget, three hold cells on the port path (80 ps), the input buffer and an
                           INV, NOR2 and AND4 of the read select decode
partition  hold, R1        ``u_lane3.shuffle_source[0]`` to the scan input of
                           ``u_lane3.shared_load[2]``, +11.3 ps: a direct QN to SI wire against
                           19 ps of skew between two leaves of the tree
=========  ==============  ==========================================================================

Not run and not met
~~~~~~~~~~~~~~~~~~~

* Zero overflow at global route is not met at either level. The top leaves 4 tracks on M6 (cause
  and the fix that remains above). The partition still leaves 1 edge on M4 at (53.6, 42.2) um in
  its first global route and 1 edge after its repair. We did not look into its cause.
* The trial runs were ``--only slack,clocks,electrical`` on the final layout (folder
  build/signoff/top_trial2, all three passed), and ``--only grid,routing,ir`` on the layout with a
  quarter of the M6 straps over the macros, whose ``ir`` failure is quoted above. ``routing`` passed
  on the layout of the run before the ``ring_rst_n`` delay cells were added. The final layout had
  no ``routing``, ``grid`` or ``ir`` run; its grid is that of R3, but its 2,035 hold cells and the
  new clock branch were not checked for IR. No whole sign-off run and no flat timing were run, and
  the partition was not signed off again.
* The lead is held at the fast corner only. The 8 ps between the stacks at SS was left.
