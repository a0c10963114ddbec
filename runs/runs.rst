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
the top's ports are reported but not judged by that script. They read -6.1 ps there, because its
mean clock arrival also counts the partitions' registers, which the top's own sign-off leaves out.
