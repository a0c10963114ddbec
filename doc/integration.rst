Integration notes
=================

Dillweed-VLA is delivered as one hardened block (``vla_top``) with four copies of a hardened
partition (``vla_partition``) inside it. The SoC carries two. This note lists what the chip must
provide and what it may assume.

Release 2.0
-----------

Release 2.0 is built from its RTL on every layer. For the SoC it differs from release 1.0 as
follows:

* ALU code 11 (abs) saturates, so abs of -32768 gives 0x7FFF where release 1.0 gave 0x8000. Every
  other result, the flags and every latency are release 1.0's (interface document, ALU). Release
  1.1 made the same change as an ECO on release 1.0's routed partition, and release 2.0 has it in
  the RTL itself.
* The change adds no port and no register. The outlines of both levels are frozen, and both
  levels are placed and routed again by release 1.0's layout scripts. The cells and wires are new,
  so the views of release 2.0 replace those of release 1.0 or 1.1 as a set.
* The SPEF and the Liberty models of both levels are written on the parasitics that sign-off
  extracts (see Views), as from release 1.1, so hold figures from the models are not optimistic
  against sign-off.
* Each of the top's port buffers stands at its pin. The boundary timing moved with it: the
  clock reaches the top's registers later (Port timing reference), and the worst input hold inside
  the block is +12.3 ps (``ring_in_data[19]``, fast corner, in flat timing of run W3 at commit
  388e90c), against +1.8 ps (``bundle_data[7]``) in release 2.0's earlier runs W1 and W2 with the
  port buffers placed by timing.

The views of releases 1.0 and 1.1 are built by ``make handoff`` at their own tagged commits (v1.0
and v1.1).

Clocks and resets
-----------------

=================  ==========  ===============================================================
Pin                Edge        Requirement
=================  ==========  ===============================================================
``core_clk``       north       1 GHz, the clock of the sequencer link, the streams and the flags
``ring_clk``       west        100 MHz, asynchronous to ``core_clk``, the clock of the ring ports
``core_rst_n``     north       active low, asserted asynchronously, at least 16 ``core_clk``
                               cycles, released synchronously inside
``ring_rst_n``     west        active low, asserted asynchronously, at least 4 ``ring_clk``
                               cycles, released synchronously inside
=================  ==========  ===============================================================

* What each reset clears and keeps, the stream sink's reset and the wait for the configuration
  after either reset are given in the Dillweed-VLA interface, Resets.
* Both clocks run at 10 ns in the scan shift mode.

Interfaces
----------

* The chip must deliver inputs and take outputs within the budgets of the specification: bundle
  inputs 500 ps, ``bundle_ready`` and flags 500 ps, stream inputs (with ``m_axis_tready``)
  550 ps, stream outputs (with ``s_axis_tready``) 450 ps, ring ports 4 ns on ``ring_clk``. The
  budgets count from the reference given below.
* Every input is characterized with a BUFx4_ASAP7_75t_R driver and every output with 5 fF.
* The ring node is addressed by hop count. A flit for this block is sent with ``hop`` equal to
  the number of ring nodes before it.
* Configuration is static (Dillweed-VLA interface, Configuration ring), and a kernel waits for a
  write to reach the core before it relies on it.

Port timing reference
---------------------

Every port budget counts from the mean clock arrival over the top's own registers, at each
corner. These are the flops of ``vla_top`` outside the four partitions. The partitions' registers
do not count, because the top is signed off with the partitions as timing views, and the shared
macros and clock gates are left out as well. The chip should therefore launch into the block and
capture from it as if its clock reached the block's registers this long after the clock pin.

==============  =========  ============  ============  ============
Clock           Registers  Slow (SS)     Typical (TT)  Fast (FF)
==============  =========  ============  ============  ============
``core_clk``    2,889      404.5 ps      302.4 ps      244.5 ps
``ring_clk``    420        116.5 ps      84.2 ps       66.5 ps
==============  =========  ============  ============  ============

These are also the clock insertion delays of the block, from each clock pin to the mean of its
registers. Each arrival is midway between the early and the late arrival, from the sign-off
parasitics of release 3.2.1's run U5 at commit d06e755, timed flat with the top's own reference
(run U6, ``make flat-timing`` with its typical session). The top's registers on ``core_clk`` span
362.5 to 412.4 ps at SS, 271.7 to 309.2 ps at TT and 218.6 to 251.3 ps at FF, and those on
``ring_clk`` 113.3 to 119.2 ps at SS. Counting the partitions' registers as well would give a
``core_clk`` mean of 370.7, 284.3 and 235.1 ps, earlier by 33.8, 18.1 and 9.4 ps, which a chip
balanced to it would take from the setup margin of the outputs and the hold margin of the inputs.

Test
----

====================  ========================================================================
Port                  Use
====================  ========================================================================
``scan_en``           shift enable, 0 in functional mode, 1 in shift
``test_mode``         1 in every test mode: the reset synchronizers pass their pins and the
                      clock gates are enabled
``scan_in[31:0]``     chains of the four partitions, chain 8p+i in partition p
``scan_in[38:32]``    chains of the top's core registers, on ``core_clk``
``scan_in[39]``       chain of the ring registers, on ``ring_clk``
====================  ========================================================================

=================  =============  ========  ==========================================
Chains             Clock          Length    Note
=================  =============  ========  ==========================================
8p to 8p+7         ``core_clk``   499       each partition p, 3,992 flops in all
32 to 37           ``core_clk``   410       the top's core registers
38                 ``core_clk``   409
39                 ``ring_clk``   410       the ring node's registers
=================  =============  ========  ==========================================

Every chain is made of SDFH scan flops, whose only output is inverted, so a chain inverts once per
flop and a chain of even length returns its input. The stitch report of each level
(``build/<level>/reports/scan_chains.rpt``) gives the order and the inversion count.
Synchronizers are not scanned. Both clocks run at 10 ns in shift, so the longest chain shifts in
about 5 us.

The chain inputs have the thinnest hold of the block's ports. From ``scan_in[37]`` to the scan
input of ``u_stream_in.tile_rows[6]`` sign-off reads +6.4 ps at the fast corner with the
BUFx4_ASAP7_75t_R driver, in the functional mode where the input has a budget of 0 to 100 ps.
With no driver, as the Liberty models are written, the same path lies 5.8 ps inside its hold
requirement at the slow corner and 1.9 ps at the fast one, so the model's hold arc on
``scan_in[37]`` asks for that much delay after the reference (release run V1 at commit a536ab9).
A chip that drives the chain inputs straight from flops next to the block meets it with its own
driver, or with one delay cell on each ``scan_in`` bit.

Power
-----

* The block's supplies are VDD and VSS. The top brings them out as M9 pins, one on each M9 strap
  of its rail (1.6 um wide, 10.8 um pitch, VDD and VSS straps alternating), over the whole die.
  The partitions bring them out on M6, and the top joins them through its M7, M8 and M9 mesh.
* The static IR-drop limit of 3% per rail is shared: 1.0% inside each partition and 2.0% at the
  top. The top's analysis takes the chip's bumps as ideal sources on the M9 straps, on a 43.2 um
  grid per rail (36 points a rail), the VSS grid shifted by 16.2 um in both axes from the VDD
  grid (first VDD point at 21.6, 21.6 um from the die's south-west corner). A coarser bump grid,
  or other positions, must be analysed again.
* The budget gives the whole 3% to the block (1.0% and 2.0%), so none of it is planned for the
  chip's bump and package network above M9, which the chip budgets on its own. Measured, the two
  levels drop 1.67% together at most (0.53% and 1.14%, run F1), which leaves 1.33% of the 3%
  unused. The chip may count that against its own network where its budget ties to the same 3%.
* Each fakeram_256x64 macro counts 2.0 mW in the analysis, because its view has no power data.

Floorplan
---------

* The die is 273.24 um square. The partitions' outer edges are the die boundary.
* A keep-out of 15 x 15 um is left for the chip's process and temperature monitor, with its east
  edge 5 um west of the die's vertical centreline and its centre a quarter of the height below the
  north edge. No cell, macro or wire below M8 enters it.
* Signal routing uses M1 to M7. M8 and M9 carry power only, so the chip may route over the block
  on M8 and above only where its own power plan allows.

Views
-----

``make handoff`` builds the views of each level from its final routed database into
``build/handoff-3.2.1/<level>`` at the head, which builds release 3.2.1. Earlier releases write
theirs at their own commits (v2.0, v2.1, v3.0, v3.1, v3.2), where release 2.1's views are those of ECO
2's partition and of release 2.0's top. The partition's views are those that the top reads.

============  ================================  ===================================================
View          Files                             Notes
============  ================================  ===================================================
GDS           ``<level>.gds``                   The top's holds the partition's GDS as one cell,
                                                placed four times. The macros are empty cells.
LEF abstract  ``<level>.lef``                   Signal pins on the edges where the floorplan
                                                places them. Supply pins on M9 at the top and M6
                                                in the partition. The top blocks M1 to M9 in
                                                full, the partition M1 to M6.
Liberty       ``<level>_<corner>.lib``          Slow, typical and fast, functional mode. The
                                                insertion delay is given as clock tree path arcs,
                                                so clocks must be propagated. Setup and hold arcs
                                                hold the block's 5% derates, clock-to-output arcs
                                                do not.
Netlist       ``<level>.v``, ``<level>.pg.v``   Without and with supply pins.
SPEF          ``<level>_<corner>.spef``         One a corner, extracted as sign-off extracts.
                                                The kit has one RC model, so the three files
                                                are the same.
SDC           ``<level>.func.sdc``,             The block's own constraints. The budgets count
              ``<level>.shift.sdc``             from the named register clock pin, which stands
                                                for the mean clock arrival at the block's
                                                registers.
Spare list    ``<level>.spares.csv``            Every spare cell of the level (see Spare cells).
============  ================================  ===================================================

* The SDC is for timing the block alone with its netlist and SPEF. With the Liberty model the
  chip times its own registers against the model's arcs and sets no delays on the block's pins.
* The SPEF of each level equals that of the level's sign-off run apart from its date line. In
  release 3.0 (run Y3) the top's model agrees with its routed timing on sign-off's parasitics
  within 1.0 ps in every port group at every corner. The model is written with each input of a
  gate timed on its own, as the sign-off timer times it; written with inputs that carry one
  signal counted as switching together (run Y2), it was pessimistic by up to 8.8 ps on
  ``stream_in`` setup at the slow corner and 5.1 ps on ``bundle_in`` hold at the fast corner.
  Releases 2.0 and 2.1 (runs W3 and X2) agreed within 2.0 ps and were optimistic on hold by at
  most 1.3 ps. Release 1.1's views agreed within 0.8 ps (run H2 on
  release 1.0's databases); the views of release 1.0 itself (run V1) rest on the router's
  extraction and are optimistic on hold by up to 4.6 ps.
* The models leave out the bounds on paths between ``core_clk`` and ``ring_clk``, so such paths
  through the ports may be timed too tightly.

The views leave out the following:

* The Liberty models cover the functional mode only. The scan shift mode has its SDC but no
  timing model, so the chip times shift against the netlist and SPEF.
* The fakeram_256x64 macros have a typical view alone, which every corner's model and SPEF session
  reads, derated by 10%. Paths through the macros are estimates in every view.
* The macros have no layout, so their GDS cells are empty and their power comes from a fixed
  2.0 mW each.

Spare cells
-----------

From release 2.0 both levels carry spare cells in their base layers, so that a later functional fix
can be made in the metal layers alone. Spares come in groups of 21 RVT cells (22 in release 2.x,
with a TIEHIx1). Every spare input of a group, the flop's clock and data included, is held low by
the group's own TIELOx1, and every output is open. The partition has 30 groups and the top 16
(26 and 16 in release 2.x), placed
so that every logic cell lies within 25 um (Manhattan) of a group in the partition and within
45 um at the top.

=========  ====================  =====
Kind       Cell                  Count
=========  ====================  =====
``tie``    TIELOx1_ASAP7_75t_R   1
``inv``    INVx2_ASAP7_75t_R     2
``buf2``   BUFx2_ASAP7_75t_R     2
``buf4``   BUFx4_ASAP7_75t_R     1
``nand2``  NAND2x1_ASAP7_75t_R   2
``nor2``   NOR2x1_ASAP7_75t_R    2
``and2``   AND2x2_ASAP7_75t_R    1
``or2``    OR2x2_ASAP7_75t_R     3
``xor2``   XOR2x2_ASAP7_75t_R    1
``ao22``   AO22x1_ASAP7_75t_R    1
``nand3``  NAND3x1_ASAP7_75t_R   1
``nor3``   NOR3x1_ASAP7_75t_R    1
``and4``   AND4x1_ASAP7_75t_R    2
``dff``    DFFHQNx1_ASAP7_75t_R  1
=========  ====================  =====

``make handoff`` writes each level's list next to its views, as
``build/handoff-<release>/<level>/<level>.spares.csv``. It has one row a spare, with the instance,
its group and kind, the cell, the lower-left corner in um in the level's own frame, the
orientation, the tie net and its use: ``free``, or the ECO, lane and role of a spare that an ECO
used. The list is made from the level's final DEF, and the step fails if the level has no spares,
a free spare has a pin off its tie or a used spare still has one on it.

Finding a spare
~~~~~~~~~~~~~~~

A spare is named ``spare_<group>_<kind>_<n>`` and its group's tie net ``spare_<group>_tie``, so
the usual queries find them:

* ``get_cells spare_*`` gives every spare of a level.
* ``get_cells spare_lane2_mac_*`` gives one group.
* ``get_cells spare_*_or2_*`` gives one kind.

The partition's groups are ``lane<n>_alu``, ``lane<n>_result``, ``lane<n>_patch`` (a second
group at the ALU result register, from release 3.0), ``lane<n>_mac`` and ``lane<n>_cordic`` in
each lane, ``local_mem0`` and ``local_mem1`` in the local macros' pin
channels, ``port1`` to ``port4`` along the port edge and ``reach1`` to ``reach4``. The top's are
``spine<band>_west`` and ``spine<band>_east`` in seven bands from south (0) to north (6),
``ring`` by the ring node and ``mouth`` in the channel by the west pins. At the SoC the top's
spares lie directly under the block's instance, and a partition's under ``u_part_nw``,
``u_part_ne``, ``u_part_sw`` or ``u_part_se``. We take a spare from the group nearest the logic
that the fix touches, since the groups sit on the units that they serve.

Using a spare
~~~~~~~~~~~~~

A fix with a spare is made as follows:

* The inputs that the fix needs are disconnected from the group's tie net and connected to the
  fix's signals.
* The spare's output is connected to its loads.
* The changed nets are routed in metal only, on the level's own layers (M1 to M6 in the
  partition, M1 to M7 at the top). The spares are fixed, and no cell moves.
* The TIELOx1 and its net stay in place, and hold the group's unused inputs.

An unused input stays on the tie only where low is its non-controlling value, as on an OR, NOR,
XOR or one pair of the AO22x1. On an AND or NAND an unused input goes to the output of one of the
group's inverters, which is high while the inverter's input stays on the tie, or is joined to a
used one, because a low input fixes the output. From release 3.0 the groups have no TIEHIx1,
because a frozen check that compares netlists reads a tie whose output was open as a cell added
(ECO 2 joined inputs and left the release 2.x groups' TIEHIx1 cells open for that reason). A kind that a group lacks can be built
from the others through De Morgan's rules with the group's inverters. A used spare keeps its name,
because a frozen check that matches cells by name reads a renamed one as removed and added, so
``get_cells spare_*`` still finds it. The spare list's ``use`` column and the ECO's own list tell
the used ones from the free ones.

Every copy of the partition is the same layout, which the top's GDS places four times. A fix made
with a partition's spares therefore lands in all four copies, unless the chip gives that copy a
layout of its own.

Release 2.1 and ECO 2
~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is release 2.0 with ECO 2, made in the partition's metal layers alone: ALU code 15
(absdiff) saturates to 0x7FFF where the distance exceeds 32767 (Dillweed-VLA interface, ALU). For
the SoC nothing else changes:

* The partition's and the top's outlines, pins, pin order, cells, placement and clock tree are
  release 2.0's. The top's layout is release 2.0's byte for byte, and only the partition's GDS
  and wiring change. The partition's abstract equals release 2.0's pin by pin.
* Every port keeps its function and timing budget, and the latencies and throughput are
  unchanged. The Liberty models are written again from the ECO'd partition.
* The fix loads the saturated value through the scan multiplexer of each lane's ALU result
  register. In shift mode the chains, their order and their length are release 2.0's, so scan
  patterns for release 2.0 shift as before. A pattern set that captures with ``scan_en`` low sees
  the new function, and ATPG must be rerun on release 2.1's netlist.
* ECO 2 uses 211 of the partition's 572 spares, and 361 stay free (the specification, ECO 2). The
  top's 352 spares are all free. The hand-off spare list marks each used spare with its lane and
  role.

Release 3.0, the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is release 2.1's function at 1 GHz. A program and a floorplan slot built for release
2.1 take it unchanged:

* ``core_clk`` runs at 1.000 ns, timed at the slow corner with OCV. ``ring_clk`` stays at 100 MHz,
  and scan shift at 10 ns on both clocks. The SoC's side of every top port keeps its absolute
  budget (bundle and flags 500 ps, stream inputs 550 ps, stream outputs 450 ps, ring 4 ns).
* The outline (273.24 um square), every pin and its edge, the 24 macros and every latency and
  rate are release 2.1's. Absdiff saturates as in release 2.1, now from the RTL.
* Power rises with the clock: the workload takes 26.84 mW per partition and 151.83 mW for the top
  with its partitions (run Y2), against 24.35 and 137.49 mW in release 2.1. Each macro counts
  2.22 mW, the 2.0 mW at 900 MHz scaled by frequency, in power and in IR drop, which is 0.65% in
  the partition and 1.26% at the top.
* Every database is new: synthesis, placement, clock trees, routing and spares. Scan chains are
  stitched again by placement, so their order and the flops at their ends differ from release
  2.1's. The 40 chains keep their ports and their limit of 600 flops, and scan patterns must be
  generated again on release 3.0's netlist. The last flop of top chain 32 is also a functional
  output register (``m_axis_tdata[164]``).
* The spare groups have 21 cells, without the high tie. The partition has 30 groups (a second at
  each lane's ALU result register), 630 cells, and the top 16 groups, 336 cells. A fix takes a
  high level from a group inverter whose input stays on the tie.
* The hand-off views are written by ``make handoff`` into ``build/handoff-3.0``.

Release 3.1, power recovery at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 is release 3.0 with a clock gate in front of each memory macro. A program built for
release 3.0 runs on it unchanged, and so does a floorplan slot, but the chip balances the block's
clock again:

* The period, the outline, every pin and its edge, the 24 macros, every latency and rate and the
  SoC's side of every port budget are release 3.0's.
* The clock insertion moved. The mean arrival over the top's registers on ``core_clk`` is 429.2 ps
  at SS and 270.8 ps at FF (run R2, flat timing; 422.9 and 278.2 ps over all registers), and on
  ``ring_clk`` 109.6 and 61.9 ps. Release 3.0 had 348.5 and 211.2 ps on ``core_clk`` (run Y3), so
  the block's registers are clocked 80.7 ps (SS) and 59.6 ps (FF) later, which a chip balanced
  for release 3.0 loses from its input hold and output setup.
* Each macro's clock runs only in cycles that access it, and during reset. On the workload the
  partition takes 16.34 mW and the top with its partitions 93.54 mW, of which 28.20 mW are the top's
  own (release 3.0: 26.84, 151.83 and 44.46 mW). From the first to the last bundle of the kernel
  the partition takes 21.07 mW and the top's own logic 25.38 mW (release 3.0: 31.66 and 31.09 mW), all from run R2.
  IR drop is 0.40% in the partition and 0.84% at the top on the whole run, and 0.40% and
  1.17% in the kernel window.
* The saving is what the kit's memory model charges: 1.345 pJ on each clock edge at the macro's
  clock pin whatever its chip enable, which a stopped clock does not draw. A compiled memory whose
  model already conditions its clock energy on the chip enable saves less, and each macro's own
  2.22 mW is counted as before.
* The twelve gates are new clocks of the macros (``u_local_mem.u_bank<b>_half<h>.u_gate`` in each
  partition, ``u_shared_mem.u_bank<b>_slice<s>.u_gate`` at the top). Each is enabled by its macro's
  chip enable or the synchronized core reset and opened by ``test_mode``, so scan shift and capture
  clock the macros as in release 3.0. The gating checks are met at the slow corner by 180 ps or more.
* Synthesis, placement, clock trees, routing and spares are new. Scan chains are stitched again,
  so scan patterns must be generated again on release 3.1's netlists. The partition has 31 spare
  groups (651 cells), one more reach group than release 3.0, and the top 16 (336 cells).
* The hand-off views are written by ``make handoff`` into ``build/handoff-3.1``.

Release 3.2, store and stream-in repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 is release 3.1 with two repairs in the RTL. A program built for release 3.1 runs on it
unchanged, and so does a floorplan slot, but the chip balances the block's clock again:

* A local store reaches its macro at the first edge after T2, so a core reset keeps every store of
  a bundle taken more than two cycles before it (Dillweed-VLA interface, Core reset). Release 3.1
  lost a store that only stall slots followed before the reset.
* A write to ``in_base`` or ``in_limit`` makes stream-in start again at ``in_base`` with every row
  of the new range free and no tile (Dillweed-VLA interface, Stream-in and tiles). Release 3.1
  kept stream-in's position across such a write and could write rows outside the new range.
* The period, the outline, every pin and its edge, the 24 macros, every latency and rate and the
  SoC's side of every port budget are release 3.1's. The clock reaches the top's registers 24.3 ps
  earlier at SS and 25.7 ps earlier at FF than in release 3.1 (Port timing reference).
* On the workload the partition takes 16.42 mW and the top with its partitions 93.68 mW (run U2).
* Synthesis, placement, clock trees, routing and spares are new. Scan chains are stitched again,
  so scan patterns must be generated again on release 3.2's netlists. The partition has 31 spare
  groups (651 cells) and the top 16 (336 cells).
* The hand-off views are written by ``make handoff`` into ``build/handoff-3.2``.

Release 3.2.1, clock pins of the west partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.2.1 is release 3.2 with the top routed again. A program and a floorplan slot built for
release 3.2 serve it unchanged:

* The RTL, the netlists up to the route stage, the scan chains and the spares are release 3.2's,
  and so is every view of the partition.
* The nets into the partitions' clock pins take the default rule, so the west partitions' clock
  nets no longer run round through the channel. The partitions' registers now see the clock 33.8
  ps ahead of the top's at SS, where release 3.2's came 2.2 ps after them, and the top's registers
  move by 1 ps or less (Port timing reference).
* On the workload the top with its partitions takes 93.62 mW (run U5).
* The hand-off views are written by ``make handoff`` into ``build/handoff-3.2.1``.

The spare flop
~~~~~~~~~~~~~~

The flop is a DFFHQNx1 with its clock and data on the tie, so it sits on no clock net and holds a
fixed state. It has no reset and no scan twin, and it is in no scan chain. A fix that uses it must
connect its clock to a leaf of the clock tree near the group and time the tree again, build any
reset into the logic in front of its data, and take its inverted output (QN) into account. The
state that it adds is not covered by scan.
