Dillweed-VLA specification
==========================

Dillweed-VLA is the vector lane array of a camera SoC's vision processor. It takes one decoded move
bundle per cycle from the scalar sequencer, executes it in lock step on sixteen 16-bit lanes, and
returns a 16-bit lane-flag word. The lanes sit in four identical hardened partitions of four lanes
each, around a spine that holds the bundle transport, a 16-by-16 shuffle crossbar, a shared memory
of 512 rows of 256 bits and the two AXI4-Stream engines that fill and drain it. Configuration
arrives on the chip's register ring. The target is ASAP7 at 1 GHz (1.000 ns) at the slow corner
from release 3.0 (Speed grade 1 GHz); releases 1.0 to 2.1 run at 900 MHz (1.111 ns).

What is seen at the ports is given in the interface note (Dillweed-VLA interface). This document
gives the structure behind it: levels, clocks and resets, the pipeline, the units, the memories,
the floorplan, and the sizes and margins that the layout is built to.

Levels
------

=========  =================  =========  ==================================================
Level      Module             Instances  Sign-off configuration
=========  =================  =========  ==================================================
top        ``vla_top``        1          ``signoff/vla_top_1ghz.toml``, ``design.json``
partition  ``vla_partition``  4          ``signoff/vla_partition_1ghz.toml``,
                                         ``designs/vla_partition.json``
=========  =================  =========  ==================================================

The partition instances are ``u_part_nw`` (R0), ``u_part_ne`` (MY), ``u_part_sw`` (MX) and
``u_part_se`` (R180). Partition p serves lanes 4p to 4p+3 in the order nw, ne, sw, se. The
partition is instantiated with no parameter override.

Clocks, resets and modes
------------------------

* ``core_clk`` runs at 1.111 ns and clocks everything except the ring node's side of the
  configuration crossing.
* ``ring_clk`` runs at 10 ns, asynchronous to ``core_clk``.
* Each reset is synchronized in its own domain by ``vla_reset_sync`` (asynchronous assertion,
  two-stage synchronous release). Every other register takes the synchronized reset as a
  synchronous reset, so every register except the synchronizers can be a scan flop.
* The partitions take the top's synchronized core reset through one top register and one input
  register of their own, so all four leave reset in the same cycle, two cycles after the top.
* In ``test_mode`` each synchronized reset is replaced by its pin, so scan controls it directly.
* Clock gates are ``vla_clock_gate`` (ICGx1 with its test enable on ``test_mode``), synchronizers
  are ``vla_sync``, and memories are ``vla_sram_256x64``.

================  ==========  ==========  ===========================================
Mode              scan_en     test_mode   Clocks
================  ==========  ==========  ===========================================
``func``          0           0           ``core_clk`` 1.111 ns, ``ring_clk`` 10 ns
``shift``         1           1           both 10 ns
================  ==========  ==========  ===========================================

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring registers are the master copy. Each core register of 0x01 to 0x1F has a pending bit on the
ring side, set by a write and by the resend after any reset. A send engine on ``ring_clk`` takes the
lowest pending register, places address and data in a held register, and flips a request toggle.
The core synchronizes the toggle with ``vla_sync``, loads the held data into its copy, and flips an
acknowledge toggle, which the ring side synchronizes before it sends the next register. After the
last register of a resend the engine sends address 0x00, which tells the core that its copy is
complete (status bit 0x23[0], and the release of ``bundle_ready`` and ``s_axis_tready``).

Status crosses back the same way: the core samples its counters into a held register, flips a
toggle, and the ring side takes the held value on the synchronized toggle and acknowledges.

The engine takes a register by loading the held register and clearing its pending bit, so a write
that arrives while the register is in flight sets the bit again and is sent once more. It scans
the pending bits in address order from the last register sent.

The crossing is reset as one unit. Each reset is synchronized into the other domain by a
``vla_reset_sync``. All four toggles (configuration request and acknowledge, status request and
acknowledge) and their last-seen flags are held at zero while either reset is active, and the held
data is never reset. The ring node decides whether to serve a write from the core's reset state
passed through a plain ``vla_sync``, which is synchronous at both edges, because a flop that
samples an asynchronously asserted reset while a flit is served could leave the flit and the
register in disagreement. While the core is in reset, as the ring side sees it, the ring node
serves no write to a core register. A resend starts once both sides are out of reset. The core
marks its copy incomplete while the crossing is in reset, so a ring reset alone also holds off new
traffic until the resend ends.

The four handshake outputs of the core (``bundle_ready``, ``s_axis_tready``, ``m_axis_tvalid``,
``flag_valid``) and ``ring_out_valid`` are gated by their domain's synchronized reset, which
asserts asynchronously, so none completes a transfer at the edge that first sees a reset.

Bundle pipeline
---------------

T0 is the edge at which the top's bundle register takes a bundle, or, for a ``wait tile`` bundle,
the edge at which its wait ends. The T1 registers at the top and in every partition take the bundle
register's content at the next edge, with a valid bit. An edge is an advance edge of a level when
that level's T1 register held a bundle in the cycle before it. Every stage from T2 on, every unit
pipeline, counter and result register advances only at advance edges, so each level decides
locally and in the same cycle. T2 always follows T1 directly.

=====  ===================================  ===================================  ===================================
Edge   Local load                           Shared load                          Shuffle
=====  ===================================  ===================================  ===================================
T1     partition input register             spine address register               partition input register
T2     local address register               macro samples the address            lane's shuffle source register
                                                                                 (partition output), select register
                                                                                 (spine)
T3     macro samples the address            read register after the bank mux     crossbar output register (spine)
T4     local load register, after the       lane's shared load register          lane's shuffle result register
       bank mux                             (partition input)                    (partition input)
T5     register bank written                register bank written                register bank written
=====  ===================================  ===================================  ===================================

A memory read that lands at a stall edge goes into a holding register, and the load or read
register takes it at the next advance edge. One entry is enough, because no new read is sampled
while stalled. Without it, a second load sampled before the stall would replace the first load's
data before a later bundle moves it.

Within a lane, bundle k's T1 register drives the register bank's read ports and every source
multiplexer in the cycle after T1, and its moves land at T2: operand registers, the store operand
register, the shuffle source register, and the write move into the register bank. Unit stages:

========================  =========================================================================
Unit                      Stages after the trigger's T2
========================  =========================================================================
ALU                       result register at the next advance edge
MAC                       product register, accumulator, then the readout register (shift and clamp)
CORDIC                    fold; four cycles of two iterations in one shared stage; gain A and B;
                          gain C with the angle restore into the result registers
flag                      compare result into the partition flag register at T0+3, a spine register
                          at T0+4 and the north flag register at T0+5, on every edge
========================  =========================================================================

The flag path is the one path that runs on cycles. A compare reaches ``flag_word`` at a fixed
cycle whatever follows on the link, because a sequencer that waits for a branch condition sends no
further bundle until the flag arrives. The top builds ``flag_valid`` from its own copy of the
compare decode, delayed alike.

Top units
---------

* ``vla_transport`` holds the bundle register (T0) in the north band and the top's T1 register,
  broadcasts the lane fields to the four partitions' T1 registers, keeps the fields that the top
  uses, and assembles the flag word. ``bundle_ready`` is a north-band register. It is low in reset,
  until the core's configuration is complete, while a ``wait tile`` bundle is held for its tile,
  and when the stream-out queue's free entries, counted at the north less the sends in the bundle
  register and in the bundle being taken, could not cover another send. The dequeue count comes
  north through one register, and the queue holds eight entries, enough for that delay.
* ``vla_shuffle`` generates each destination lane's 4-bit source select from ``sh_pat`` and the
  programmed patterns into the spine select register at T2, and registers the 16-by-16 crossbar of
  16-bit elements at T3.
* ``vla_shared_mem`` holds eight macros: bank b (row bit 8) of slice p (partition p's lanes) is
  ``u_bank<b>_slice<p>``, addressed by row bits 7 to 0. Bundle accesses reach the macros at T2 and
  have priority. Stream-out has its own bank multiplexer and 256-bit beat register at the south
  end, so stream reads never disturb the lanes' shared load registers. The streams use the bank
  cycles that no bundle claims.
* ``vla_stream_in`` takes beats into two 256-bit registers, writes the older into its row in a
  free bank cycle, and counts free rows, complete tiles and taken tiles (four tiles at most). Its
  position, rows in use and tiles, and the transport's count of complete tiles, are cleared while
  the configuration copy is incomplete and in the cycle after a write to ``in_base`` or
  ``in_limit`` lands in the copy, so every count is taken against the range in force.
* ``vla_stream_out`` keeps the queue of sends, reads a row in every free bank cycle while its beat
  register, the reads in flight and two skid registers hold fewer than three rows, and drives
  ``m_axis``. The macro's read data arrives two cycles after the read is issued, and
  ``m_axis_tready`` stays out of the macro enable, hence the two skid registers.
* ``vla_ring_node`` is the ring node on ``ring_clk``: the flit pipeline, the master registers, the
  send engine and the ring side of the crossing.

Partition
---------

A partition holds four lanes (``vla_lane``: ``vla_regbank``, ``vla_alu``, ``vla_mac``,
``vla_cordic``, and the operand, result and source registers), the local memory (``vla_local_mem``,
four macros), and its port registers. Every output leaves from a register and every input lands in
one, and no register bank flop, which sits behind a clock gate, is on a port path.

=======================  =====  =====  ==========================================================
Port                     Dir    Width  Meaning
=======================  =====  =====  ==========================================================
``core_clk``             in     1      core clock
``core_rst_n``           in     1      synchronized core reset from the top's reset register
``bundle_valid``         in     1      T1 valid
``bundle_lane``          in     78     bits 77:1 are the bundle's lane fields [95:19]; bit 0 is
                                       set when the bundle is a shared load
``shuffle_out_data``     out    64     lane i's shuffle source register in bits 16i+15..16i
``shuffle_in_data``      in     64     crossbar output for lane i, into its shuffle result register
``shared_in_data``       in     64     read register slice, into the lanes' shared load registers
``shared_out_data``      out    64     lane i's store operand register
``flag_out``             out    4      partition flag register, lane i in bit i
``config_mac_shift``     in     5      configuration 0x03 [4:0]
``config_mac_saturate``  in     1      configuration 0x03 [5]
``scan_en``              in     1      scan shift enable
``test_mode``            in     1      test mode
``scan_in``              in     8      scan chain inputs
``scan_out``             out    8      scan chain outputs, tied low in the RTL
=======================  =====  =====  ==========================================================

The bundle, shuffle and shared ports are in the T1 and T4 registers of the pipeline table above.
``core_rst_n``, ``bundle_valid``, ``bundle_lane`` and the configuration inputs land in input
registers that load on every edge. ``bundle_valid`` is taken from the second ``core_clk`` edge at
which ``core_rst_n`` is high. ``shuffle_in_data`` and ``shared_in_data`` land in the lanes'
result registers, which load at advance edges.

Local memory
~~~~~~~~~~~~

Four macros: bank b (row bit 8) holds half j (pixel j of all four lanes), lane i in bits
16i+15..16i, addressed by row bits 7 to 0. A load enables both halves of one bank, and the bank
select multiplexer after the read pins sits within the macro read cycle. A 16-bit store writes one
half and a 32-bit store both, because the macro has no write mask. Store data come from a data
register beside the macros, loaded at T2 from the bundle's read ports. A store writes its macro at
the first edge after T2, whether or not that edge advances, so no store waits for a later bundle
and a core reset never discards one that is older than the reset's two cycles. A load reads at its
T3 edge, the next edge that advances, and read data that land in a stall slot wait in a holding
register.

Lane ALU
~~~~~~~~

The ALU computes every code of the ALU table (Dillweed-VLA interface, ALU) in one stage, into its
result register at the next advance edge, so bundle k+2 sees bundle k's result. Abs (code 11)
saturates and gives 0x7FFF for -32768. We saturate because kernels use the abs result as a signed
16-bit number, and 0x8000 reads as -32768 there, so an L1 gradient sum changes sign.

Release 1.0 gave 0x8000 for abs of -32768. Release 1.1 made the change as ECO 1 on release 1.0's
routed partition, and from release 2.0 it is in the RTL itself, from which both levels are built.
Every other operand of abs, every other code, the flag and the latency are the same in every
release.

Absdiff (code 15) saturates from release 2.1 in the same way and for the same reason: a distance
above 32767 gives 0x7FFF, where release 2.0 gives the low 16 bits, which read as a negative
number. Release 2.1 makes the change as ECO 2 in the metal layers of release 2.0's routed
partition (ECO 2), with the RTL change as a patch beside release 2.0's RTL. From release 3.0 the
change is in the RTL. The saturation is decoded from the operands' signs and the comparison of
their low 15 bits, beside the subtractors, and not from bit 15 of the distance: where the signs
differ, the distance reaches 32768 exactly when the low bits of the non-negative operand are at
least those of the other. The result's select is then ready with the subtractors, so the
saturation adds one gate level behind the distance. ``make equivalence-fold`` proves the
partition netlist equal to the RTL with release 2.1's ALU (``fold/release_2_1/vla_alu.v``) and
different from the RTL with release 2.0's.

Memory release
--------------

The earlier memory release had a 256x128 macro that the current release withdraws. Each assumed
macro is replaced by two fakeram_256x64 of the same depth, so the latencies are unchanged and the
bank select stays one 2:1 multiplexer on row bit 8.

=========  ===============  =================  ==================================================
Level      Assumed          Replacement        Organisation
=========  ===============  =================  ==================================================
partition  2 x 256x128      4 x 256x64         2 banks (row bit 8) x 2 halves (pixel 0, pixel 1)
top        4 x 256x128      8 x 256x64         2 banks (row bit 8) x 4 slices (partitions)
=========  ===============  =================  ==================================================

fakeram_256x64 is 16.72 x 42 um, with one port, 218 ps clock-to-output in its single typical view
(240 ps with the 10% derate for such a view), 50 ps setup and hold, pins on its west edge on M4,
and obstructions on M1 to M4. Its read data is unknown after a cycle without ``ce_in``, so it is
registered in the cycle after the read. Simulation uses the wrapper's own model, which writes as a
memory does. Figures that rest on the typical-only view are estimates.

Test
----

Full scan with mux-D scan flops, swapped in after the floorplan and stitched by location after the
first global placement. Chains have one clock domain each and at most about 600 flops. Each
partition has eight chains, the top's core registers seven, and the ring registers one. No chain
ends on a synchronizer's first stage, and synchronizers are not scanned. Shift runs at 100 MHz.
``scan_en`` and ``test_mode`` get buffer trees.

Floorplan
---------

The top is square. The four partitions fill it in a 2x2 array, mirrored so that their port edges
(the LEF's east edge) face a central vertical spine, and their outer edges (the LEF's north edge)
lie on the die boundary. The spine holds the transport in its north band, the crossbar in its
middle band, the shared memory in two stacks on its east side, and the stream engines at its south
end. The channel between the north and the south partitions is at most 12 um wide.

Sizes snap to the ASAP7 rows (0.270 um) and sites (0.054 um). The outline was derived from the
synthesis at the RTL freeze, from the netlist's cell and macro area:

* placed area = (cell area + growth of the flops into their scan twins) x 1.03 for port and repair
  buffers + macro area;
* core area = placed area / (0.54 - tap share), the tap share being 0.5% of the core;
* the partition is taller than it is wide by half the spine less the channel, so that two
  partitions and the spine are as wide as two partitions and the channel are high, and the top is
  square;
* width in whole sites, height in whole rows with a row count of 4 modulo 8, which puts the macro
  pins on M4 tracks when the macros stand flush with the outer edge in every mirrored copy.

The synthesis at the register bank depth of 24 gives:

=================================  ==================  ==========================================
Item                               Value               Source
=================================  ==================  ==========================================
partition cells                    24,161              synthesis, slow corner
partition cell area                3,433 um2           synthesis
scan growth                        291 um2             3,991 flops into SDFH
macro area                         2,809 um2           4 x 16.72 x 42 um
placed area                        6,645 um2           (3,433 + 291) x 1.03 + 2,809
partition core                     95.742 x 130.68 um  6,645 / 0.535 = 12,423 um2; 1,773 sites by
                                                       484 rows
channel                            11.88 um            44 rows, at most 12 um
die                                273.24 x 273.24 um  2 x 130.68 + 11.88, square
spine                              81.756 um           273.24 - 2 x 95.742
=================================  ==================  ==========================================

Since the freeze the outline is a fixed figure. The floorplan stage takes 1,773 sites by 484 rows
for the partition and checks that the top comes to 273.24 um square, so that a later netlist
cannot move the partition's edges and pins under the top. It still reports the derivation from
the current netlist, with the utilization that the frozen outline gives (53.6% expected at the
freeze netlist).

The first cut of the plan (92.5 x 126.5 um partitions on a 265 um die) came from 27,000 cells at an
assumed 0.15 um2 a cell. The measured netlist has fewer cells but more area per cell, so the
partition grew by 4.3%. The placed partition reaches 53.8% utilization, and the layout's own check
holds it to 54% within 2 points.

The partitions own M1 to M6 over their area and M8 and M9 carry power, so the top crosses a
partition on M7 only. Every top pin therefore lies where no partition is below it:

* bundle, flag, ``core_clk`` and ``core_rst_n`` pins on the north edge within the spine;
* stream pins (518) on the south edge within the spine;
* ring, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``test_mode`` and scan pins on the west edge,
  in the mouth of the channel, on M4 and M6, and routed through the channel to the spine.

The chip's process and temperature monitor needs a keep-out of 15 x 15 um on the spine, with its
east edge 5 um west of the die's vertical centreline and its centre a quarter of the height below
the north edge. No cell, macro or wire below M8 enters it, so the broadcast bends around it.

Within a partition the four local macros stand on the outer edge as two facing pairs, each pair
holding both banks of one half with their pins facing a shared channel that holds the bank
multiplexer and the memory registers. The port edge carries no macro, so its 365 pins and the port
registers have room (365 pins on 130.68 um is one pin per 0.36 um, about seven M4 tracks). The
bundle, shuffle and shared pins lie in the half of the port edge nearest the centre channel, so all
four copies bring them close to the die centre.

Timing budgets
--------------

Partition ports run register to register across the boundary. At 1 GHz the partition keeps 35%
of the period on each side of a port (350 ps) and the top's wiring has 65% (650 ps), both counted
from the mean clock arrival at the registers, not from the clock pin. Releases 1.0 to 2.1 split
1.111 ns as 30% and 70% (333 and 778 ps); the Speed grade 1 GHz section derives the new split. The
longest top wire of that kind is the bundle broadcast from the north band to the south partitions'
pins near the centre, about 160 um plus the bend around the keep-out, which repeaters on M7 cover
in about 250 ps. Flat timing across the hierarchy checks the split.

The top's port budgets are the specification's: bundle in 500 ps and ``bundle_ready`` out 500 ps,
flags out 500 ps, stream inputs 550 ps (``m_axis_tready`` included) and stream outputs 450 ps
(``s_axis_tready`` included), ring 4 ns both ways on ``ring_clk``. Every port is driven by
BUFx4_ASAP7_75t_R and every output carries 5 fF. Setup uncertainty is 33 ps and hold 8 ps, with
5% derates early and late on cells and nets, and 10% on the macros, which have a typical view
alone.

Each of the top's ports has its buffer at its pin, placed there before the detailed placement, so
that the wire between the pin and the block's logic is driven by the buffer and not folded into
the port's arc: the top's hand-off timing model then agrees with the routed timing at the boundary
(from release 2.0). The partition's port buffers are placed by timing, since the partition's
views serve only the top's layout and flat timing checks them.

SLVT cells stay at or below 32% of cells at each level.

Power and clock distribution
----------------------------

* The partition grid has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. The macros'
  M4 supply pins are strapped on M5.
* The top adds M5 and M6 straps in the spine and channel, and an M8 and M9 mesh over the whole die
  that lands on the partitions' M6 pins.
* The static IR-drop limit of 3% per rail is shared between the levels, because their drops add:
  1.0% inside a partition and 2.0% at the top. Each macro counts 2.0 mW at 900 MHz and 2.22 mW
  at 1 GHz. The top is fed from the chip's bumps over it, taken at most 50 um apart per rail on
  M9 (an integration assumption).
* The top's tree starts at ``core_clk`` on the north edge and runs a trunk down the spine to the
  four partition clock pins, the spine registers and the eight macros. It is balanced to the
  partitions' insertion delay from their timing views, and the macros are clocked slightly ahead of
  their input registers to help the 50 ps macro hold at the fast corner.

Spare cells
-----------

From release 2.0 both levels carry spare cells in their base layers, so that a later functional
fix can be made in the metal layers alone. A spare is an ordinary cell of the kit, placed and
powered with its inputs tied and its outputs open. A metal-only ECO disconnects a spare's inputs
from the tie, wires them to the signals that the fix needs and connects its output. Spares do not
count toward the planned cell count, and they take white space inside the frozen outline.

Group
~~~~~

Spares come in identical groups of 21 cells, all RVT (``_ASAP7_75t_R``), placed on the free
sites nearest the group's point, which gives a cluster of eight or nine rows under 3 um wide.
Releases 2.0 and 2.1 had a 22nd cell, a TIEHIx1 left open (see Tie scheme):

==============  =====  ================================================================
Cell            Count  Use in a fix
==============  =====  ================================================================
TIELOx1         1      the group's tie, which holds every spare input of the group low
INVx2           2      a polarity, the inverse of a condition, or a high level
BUFx2           2      a hold buffer, the cell that post-route repair adds most
BUFx4           1      a longer ECO net, the repair's second buffer
NAND2x1         2      two-input logic
NOR2x1          2      two-input logic, a qualifier
AND2x2          1      clearing a bit under a condition
OR2x2           3      setting a bit under a condition
XOR2x2          1      inverting a bit under a condition, a compare bit
AO22x1          1      a two-way select in front of a register
NAND3x1         1      a decode
NOR3x1          1      a decode
AND4x1          2      a decode over a wide field
DFFHQNx1        1      a state bit or a retiming stage
==============  =====  ================================================================

The kinds follow ECO 1 (release 1.1), which decoded one condition from 22 register outputs with
NOR3x1, AND4x1, NAND3x1, NOR2x2 and OR2x2 cells and then set or cleared 16 result bits with OR2x2
and AND2x2, and the post-route repairs of release 1.0, which added BUFx2, BUFx4 and INVx1 cells.
In a group, five cells can set a bit (three OR2x2, the XOR2x2 where the bit is known to be 0, and
the AO22x1 with its pairs of inputs joined) and one can clear a bit. A fix of ECO 1's size at one
lane's ALU result register therefore takes the cells of three to four groups, which is why each
lane's ALU has two groups of its own (see below). Another kind can stand in through De Morgan's
rules only with inverters, of which a group has two.

The flop has no scan twin and no reset. The design's registers reset synchronously through their
data input, so a fix that adds state builds its reset in logic as well. A scan flop would have to
join a chain, and an unused spare in a chain is a scan cell with no function.

Tie scheme
~~~~~~~~~~

Every input of a spare, the flop's clock and data included, is on its group's TIELOx1, and every
output is left open. A tied-low clock keeps the flop off every clock net, so the tree builder never
sees it, and its state is never loaded. The tie lies in the group, so its net (43 inputs, about
30 fF) stays within the group's cluster and a fix rewires only short stubs. Low is the controlling
value of AND, NAND and AO22 inputs, so a fix that uses such a cell joins its unused inputs to a
live net, or to the output of one of the group's inverters, which is high while its input stays
on the tie.

From release 3.0 the groups have no TIEHIx1. A tie cell with an open output is not in the
netlists that sign-off's frozen check compares, so the check counts a high tie that an ECO
connects as an added cell (ECO 2's trial E1 counted 20). An inverter on the tie is already a
connected cell of the base netlist, so using it as the high level adds nothing, and the group
keeps two of them. ECO 2 used no high tie for the same reason.

Number and places
~~~~~~~~~~~~~~~~~

Groups are placed where the logic that a fix would touch lies, found by query on the placed design,
and the rest reach what those leave out:

* partition, 30 groups (630 cells, 2.6% of release 3.0's 23,963 cells): three on each lane's
  ALU, one at the centroid of its cells and two at that of its result register, one at the
  centroid of each lane's MAC and one at its CORDIC's (20), one in the middle of each local macro
  pair's pin channel (2), four along the port edge 6 um inside it at an eighth, three eighths,
  five eighths and seven eighths of its height, and four reach groups;
* top, 16 groups (336 cells, 2.6% of release 3.0's 13,082 cells): two across the spine, at a
  quarter and three quarters of its width, in each of seven bands of equal height (14), where the
  transport, the crossbar, the shared memory's control and the stream engines lie, one at the
  centroid of the ring node and one in the mouth of the channel, 15 um from the west edge.

Releases 2.0 and 2.1 had one group at each result register (26 groups, 572 cells). In release
3.0's layout the result registers of lanes 1 and 2 lie 22 um apart, and their two groups each,
shared between them by distance, held 10 cells that set a bit against ECO 1's 15, so the
floorplan check failed; the second group at each result register restores the margin.

A reach group goes where the logic cell farthest from every group so far lies, one after the other.
After the detailed placement, every logic cell must lie within 25 um (Manhattan) of a group's tie
in the partition and within 45 um at the top, where the spine's cells are sparser. Each lane's ALU
result register must also have, within 30 um of its centroid and in groups that are nearer to it
than to any other lane's, at least 15 cells that can set a bit, 1 that can clear one, and 3 NOR3x1,
3 NAND3x1 and 6 AND4x1, which is ECO 1's patch of one lane.

Each cell of a group is placed on the free sites nearest the group's point, row by row, clear of
taps, macros, blockages, the keep-out and other spares, and fixed (``FIRM``) before the detailed
placement, which then moves the logic around them. A group whose point lies in a macro or the
keep-out is placed at the nearest free sites. A group takes 2.22 um2 from release 3.0 (2.26 um2
with the high tie), so the partition's 30 groups take 67 um2 (0.5 points of utilization) and the
top's 16 take 36 um2. The floorplan check reports utilization with and without spares and holds
the figure without them to the 54% target.

Names
~~~~~

A spare instance is named ``spare_<group>_<kind>_<n>`` and its tie net ``spare_<group>_tie``, so
that ``get_cells spare_*`` finds them all, ``get_cells spare_lane2_mac_*`` one group, and
``get_cells spare_*_or2_*`` one kind (kinds are ``tie``, ``inv``, ``buf2``, ``buf4``,
``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``, ``ao22``, ``nand3``, ``nor3``, ``and4`` and
``dff``; ``tiehi`` in release 2.x). Group names are ``lane<n>_alu``, ``lane<n>_result``,
``lane<n>_patch``, ``lane<n>_mac``, ``lane<n>_cordic``, ``local_mem<n>``, ``port<n>`` and
``reach<n>`` in the partition, and ``spine<band>_west``, ``spine<band>_east``, ``ring`` and
``mouth`` at the top.

Keeping spares
~~~~~~~~~~~~~~

* Spares are created in the placement stage, after the scan chains are stitched and the test
  signals' trees are built, and before the detailed placement. No chain can take one, and the
  flop is not a scan flop.
* Every spare but the flop, and every tie net, is ``dont_touch``, so repair neither resizes,
  buffers nor removes it. The flop is left free, since a ``dont_touch`` flop stops the tree
  builder. Nothing removes an unloaded flop, and its tied clock is no clock net.
* Spares are ``FIRM``, so neither the detailed placement nor any later legalization moves them.
  Fill goes around them, since it is placed last.
* Equivalence, sign-off and the own checks see the spares as logic with no path to a port or a
  register.
* A spare that a metal-only ECO uses keeps its name, because sign-off's frozen check matches cells
  by name and reads a renamed spare as one removed and one added. The ECO writes the list of the
  spares that it used, and the floorplan check and the hand-off spare list take that list, so
  that they count the used spares apart from the free ones (see ECO 2).

The floorplan check, which CI runs on the placed partition and ``make signoff`` on the placed
partition and top, holds the design to this section: the count of each kind in each group, every
group's cells within 5 um of one another, every logic cell within reach, the ALU result registers'
spares, every spare input on its group's tie, no spare output connected, no spare in a scan chain
or on a clock net, and every spare ``FIRM``. ``make handoff`` lists each level's spares from its
final DEF, with kind, place and tie net, for an ECO at the SoC.

ECO 2: saturating absdiff
-------------------------

Release 2.1 makes absdiff (ALU code 15) saturate like abs: a distance above 32767 gives 0x7FFF
(Dillweed-VLA interface, ALU). It is made in the metal layers alone, on release 2.0's routed
partition, from the spares that release 2.0 placed. No cell is added, removed, moved or resized,
and every net that the fix does not touch keeps its wires. The four partition copies share one
layout, so the fix is made once for the partition's four lanes, and every lane of the array
gets it. This section records release 2.1. The ECO's stage and scripts named here are in the
repository at release 2.1's commit (tag v2.1); from release 3.0 the change is in the RTL (Lane
ALU), and the head builds no ECO.

Timing at the result register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's routed partition has, at the slow corner on its own extraction, this worst setup
slack into each lane's ALU result register (the ECO stage's first session, which prints it):

=====  ==================================  ==================================
Lane   Worst setup slack into D, release   Worst setup slack into D, release
       2.0                                 2.1 (after ECO 2)
=====  ==================================  ==================================
0      91.8 ps                             71.5 ps
1      45.9 ps                             26.7 ps
2      48.3 ps                             35.8 ps
3      99.5 ps                             66.1 ps
=====  ==================================  ==================================

The result's own bits come at the end of the ALU's carry chain. A fix that sets a bit from the
result's bit 15 adds two gates and a 15-pin net to a path with 46 ps of slack in lane 1, which no
arrangement of spares meets (see Design of the fix), so the saturation is taken from earlier
signals and does not pass through the register's data inputs.

Logic of one lane
~~~~~~~~~~~~~~~~~

The result register loads only on an advance edge (``t1_valid``) out of reset with a non-zero
opcode, and absdiff saturates exactly when the operands' signs differ and the low 15 bits compare
so that the distance reaches 32768:

.. code-block:: text

   sat = t & ((!a15 & b15 & a[14:0] >= b[14:0]) | (a15 & !b15 & b[14:0] >= a[14:0]))
   t   = (opcode == 15) & !reset & t1_valid

Each comparison is the carry into bit 15 of one of the ALU's two subtractors (A - B and B - A),
c15 = g14 | p14 & c14, which the fix takes one bit ahead from the carry into bit 14 and the
operands' bits 14 (for A - B, g14 = a14 & !b14 and p14 = a14 | !b14). ``eco/eco2/find_carries.py``
finds these carries and the ALU's own decode of opcode 15 on release 2.0's netlist by simulating
each lane's cone with random operands. The carry into bit 14 arrives about 65 ps ahead of the
carry into bit 15 and 170 ps ahead of the result's bit 15.

The value reaches the register through the scan multiplexer of its flops (SDFHx1 loads SI when SE
is high). The 16 SE pins leave the scan-enable tree for ``se = sat | scan_en``, and the SI pins
take the chain's bit or a constant:

.. code-block:: text

   SE    = u_ab | u_ba | e                        NOR3 and INV, per group A and B
   u     = t & x & p14 & c14                      NOR2 (inverse carry) or AND2 (true carry)
   e     = t & x_ab & g14_ab | t & x_ba & g14_ba | scan_en
   SIi'  = SIi | !scan_en      (bits 14 to 0)     OR2, or NOR2 and INV
   SI15' = SI15 & scan_en                          AND2, AND4, or NAND2 and INV

In functional mode ``scan_en`` is low, so a saturating bundle loads 0x7FFF through SI and every
other bundle loads D as before. In shift mode ``scan_en`` is high, SE is high and SI carries the
chain exactly as in release 2.0, so the chains, their order and the shift timing are unchanged.
No data input of the register gets a gate. Only the carries' path to the SE pins is late: the
carry's gate, a NOR3 and an inverter, with each of four inverters driving four SE pins.

Spares
~~~~~~

The late gates take the lane's result group (A) and ALU group (B), the groups nearest to the
carries' drivers. Every other gate is early and takes the nearest group with a free gate of its
kind. Three rules keep the fix off release 2.0's own paths:

* An early gate goes to the group nearest to the driver of its first input, so a chain of early
  gates stays together.
* A net of the ALU that the decode reads (opcode 15, the operands' bits) is buffered once in the
  group nearest to its driver where a buffer is free within 10 um, so that the decode's wires stay
  off the ALU.
* A chain's previous flop most often drives logic too, and its net runs to the new SI gate in
  place of the scan input, so that gate takes the group with the shortest detour from the flop to
  the scan input. A detour over 40 um gets a buffer near the flop first, where one is free. Nets
  with six pins or more choose first and ahead of the early gates, the others after them, tighter
  nets first.

Groups farther than a lane's own are used because the lanes' groups do not hold the fix: a lane
takes 50 to 57 gates, and its two ALU groups hold 42 besides their ties. Each group that
sets scan inputs inverts ``scan_en`` once from the scan-enable net of its nearest flop. An AND2
that a group lacks is an AND4 with its inputs joined in pairs, and an inverter that it lacks a
NAND2 or NOR2 with its inputs joined. The TIEHIx1 is not used: sign-off's frozen figures read a
tie whose output was open in the start layout as a cell added (20 in a trial that used them),
though its placement and base-layer items pass. The AO22 is not used either: with one net on two
of its pins, the router left spacing markers between its pins in every call.

ECO 2's stage (the ECO 2 record, working build) gives, for each lane:

=====  ======  ====================================================  ==========================
Lane   Spares  Groups (spares used)                                  Longest net on a used
                                                                     spare's output
=====  ======  ====================================================  ==========================
0      51      lane0_result 15, lane0_alu 11, lane1_alu 6,           56.8 um (a scan input)
               lane0_mac 6, lane1_result 4, port3 4, reach1 2,
               reach4 2, port2 1
1      57      lane1_result 11, lane1_alu 9, reach4 7, port2 5,      62.6 um (p14_ab, early)
               lane3_alu 4, lane3_result 4, reach2 4, lane0_alu 3,
               lane3_cordic 3, reach1 3, port3 2, lane1_mac 2
2      50      lane2_alu 15, lane2_result 13, lane0_cordic 6,        52.4 um (tx_ba, early)
               lane1_cordic 6, lane2_cordic 5, lane2_mac 3,
               lane3_cordic 1, reach1 1
3      53      lane3_result 13, lane3_alu 12, lane3_cordic 8,        87.2 um (x_ab, early)
               reach3 8, reach4 3, local_mem0 3, local_mem1 2,
               lane1_result 1, lane1_alu 1, lane2_result 1,
               reach1 1
=====  ======  ====================================================  ==========================

The shared gates (the one NOR2 of reset and stall, the ``scan_en`` inverters and the buffers) are
counted with the lane that took them first. In all, ECO 2 uses 211 of the
partition's 572 spares and routes 362 nets: 211 new nets, each driven by a used spare, and 151
nets of release 2.0 whose pins change, cut from a tie (the used groups' tie nets) or from logic
(the 64 scan inputs' chain nets, the scan-enable tree's nets that lose the result registers' SE
pins, the carries, the decode's inputs, and the reset and stall copies). Wire lengths are the
routed length of each rerouted net in the ECO'd DEF (``reports/eco2.wires.txt`` of the ECO stage,
run X2). The longest net that a used spare drives is 87.2 um (lane 3's ``x_ab``), the figure of the
lane table. Among the 151 nets of release 2.0 whose pins change, one chain net into a result
register's scan input is longer, at 107.0 um, and is timed in shift only. The goal for the frozen figure
``nets_rerouted`` is 400: every used spare's output (at most 240 for the four lanes, 60 a lane)
and at most 160 nets of the start database (40 a lane: 16 chain nets, up to 8 scan-enable nets,
2 carries, up to 6 decode inputs, and the tie nets of up to 8 groups).

Lanes 1 and 3 had exactly ECO 1's 15 bit-setting spares within 30 um of their result register in
release 2.0. Of the 21 cells of each of their ALU groups besides the tie, ECO 2 uses 16 in
``lane1_result``, 16 in ``lane1_alu``, 17 in ``lane3_result`` and 16 in ``lane3_alu``, with the
neighbouring lanes' fixes counted. Within 30 um of the result registers of lanes 1 and 3, 6 cells
that set a bit stay free, and none that clears one (12 and 9 at lanes 0 and 2). The floorplan check still counts ECO 1's kinds there, because
it counts the base layers' spares, and it notes the free ones at each result register, which are
what a third fix there can use. In the whole partition 361 spares stay free:

======  =====  ======  =====
Kind    Free   Kind    Free
======  =====  ======  =====
tiehi   26     xor2    26
inv     15     ao22    26
buf2    36     nand3   22
buf4    22     nor3    18
nand2   26     and4    31
nor2    27     dff     26
and2    13     tie     26
or2     21
======  =====  ======  =====

The top is not changed by ECO 2.

Names and checks
~~~~~~~~~~~~~~~~

The used spares keep their ``spare_`` names, because sign-off's frozen check matches cells by
name: a trial with one spare renamed in release 2.0's DEF failed its ``placement`` item with
``spare_lane0_result_or2_1 (removed)``. New nets are named ``eco2_lane<n>_<signal>`` and
``eco2_<group>_<signal>``. The ECO stage writes its list of used spares (lane, role, spare, group
and kind). The floorplan check of the ECO'd partition counts every spare of the base layers
against the group table, holds every free spare on its tie with its output open and every used
spare off its tie on every pin with its output loaded, and keeps both kinds off clock nets. The
hand-off spare list marks each used spare with its ECO, lane and role.

The ECO is a scripted stage (``eco/eco2/partition.tcl``) on release 2.0's routed partition: the
spares' new connections and a netlist of them, proved equal to the patched RTL before any wire
is laid; the changed nets routed in a scratch session that holds every other net as special
wiring (``eco/eco2/route_held.tcl``); their wiring spliced into the patched DEF; and the last
session's check, extraction and timing at both corners, which writes the database, the DEF and,
by make, the GDS and the partition's views.

Speed grade 1 GHz
-----------------

Release 3.0 is release 2.1's function closed at 1.000 ns at the slow corner with OCV, in release
2.1's outlines, with the same top pins on the same edges, the same 24 macros and the same cycle
behaviour. It is a full-layer release: synthesis, placement, clock trees, routing and spares are
made again from the RTL, which carries ECO 2 (Lane ALU).

Budgets
~~~~~~~

The period is 1000 ps for ``core_clk`` in functional mode, 10 ns in shift mode, and 10 ns for
``ring_clk``. Setup uncertainty stays 33 ps and hold 8 ps, with the 5% derates and 10% on the
macros. The SoC keeps its side of every top port in absolute terms, so each port group has less
time inside the block than at 900 MHz:

=============================================  ==========  =============================
Top port group                                 SoC side    Left inside (1000 - SoC - 33)
=============================================  ==========  =============================
``bundle_valid``, ``bundle_data`` in           500 ps      467 ps
``bundle_ready`` out                           500 ps      467 ps
``flag_valid``, ``flag_word`` out              500 ps      467 ps
``s_axis_tvalid``, ``_tdata``, ``_tlast``,     550 ps      417 ps
``m_axis_tready`` in
``m_axis_tvalid``, ``_tdata``, ``_tlast``,     450 ps      517 ps
``s_axis_tready`` out
ring ports (``ring_clk``)                      4000 ps     5967 ps
=============================================  ==========  =============================

The partition's port split is set again from the measured boundary paths. At 900 MHz the worst
partition port path (``bundle_lane`` into the read-select decode, ``read_select_a``) used 320 ps
of its 333 ps (+12.7 ps, run X2), and the top's wiring used at most 449 ps of its 778 ps. At 30% of
1000 ps that port path fails by about 20 ps. We give the partition 35% (350 ps) and the top 65%
(650 ps), which leaves the port path about 30 ps and the top's wiring about 200 ps over what it
used at 900 MHz. Flat timing across the hierarchy checks the split in both modes.

Release 2.1 at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's routed databases (run X2, layout inputs of tag v2.1) were timed with the 1 GHz
constraints by ``make period-study``, each level alone and the flat netlist, in both modes, setup
at SS and hold at FF. The same script at the 900 MHz constraints gives sign-off's figures exactly
(partition +12.7 and +10.8 ps, top +115.1 and +12.0 ps, flat functional +35.2 against
``make flat-timing``'s +35.1 ps).

=========  ======  ===========  ================  ==========  ================
Level      Mode    Setup (SS)   Failing setup     Hold (FF)   Failing hold
                                endpoints                     endpoints
=========  ======  ===========  ================  ==========  ================
partition  func    -75.8 ps     375               +10.8 ps    0
partition  shift   +2719.3 ps   0                 +10.8 ps    0
top        func    +4.1 ps      0                 +12.0 ps    0
top        shift   +1389.8 ps   0                 +12.0 ps    0
flat       func    -75.8 ps     1,500             +10.8 ps    0
flat       shift   +1389.8 ps   0                 +10.8 ps    0
=========  ======  ===========  ================  ==========  ================

Every failing endpoint lies inside the partition, and the flat count is the partition's four
times over. By path class, in the partition's functional mode:

==============================  ========  ========  ===============================================
Class                           Failing   Worst     Worst path
==============================  ========  ========  ===============================================
ALU into the result register    38        -75.8 ps  ``u_lane1.alu_a[0]`` to ``u_alu.result[3]/D``
CORDIC gain stage               34        -62.1 ps  ``u_lane3.u_cordic.final_x[0]`` to ``gain_b[19]``
MAC                             94        -58.6 ps  ``u_lane3.mac_b[9]`` to ``u_mac.product_high[22]``
CORDIC, two iterations a cycle  157       -57.5 ps  ``u_lane3.u_cordic.pass_done[1]`` to
                                                    ``final_z[13]``
ALU, ECO 2's scan multiplexer   52        -57.4 ps  ``u_lane0.u_alu.opcode[3]`` to
(SE and SI)                                         ``u_alu.result[9]/SE``
==============================  ========  ========  ===============================================

The partition's port paths, the macro reads, the register bank, the shuffle, the broadcast and the
top's port paths fail nowhere. The top's worst path is a stream port path at +4.1 ps
(``s_axis_tvalid`` into the clock gate of the second beat register). Hold does not move with the
period. From release 2.0's slack into the result registers' data inputs (45.9 ps in lane 1 at
1.111 ns) the ALU class was expected near -65 ps. It measures -75.8 ps, because ECO 2's gates load
the carries and operand bits that the data inputs also wait for (ECO 2 took lane 1's slack into
D from 45.9 to 26.7 ps at 900 MHz).

Fixes by class
~~~~~~~~~~~~~~

Release 2.1's netlist was mapped for 1.111 ns and carries 5.6% SLVT cells. Every failing class is
logic inside one lane, 58 to 76 ps short, so the plan starts at the mapping and keeps the RTL:

* ALU, MAC and CORDIC: synthesis again at 1.000 ns with the RVT, LVT and SLVT libraries, which maps
  the adders and the multiplier for speed and puts LVT and SLVT cells on the critical cones. The
  synthesis estimate at 1.000 ns meets the period with 3 ps to spare at 23,963 cells, 12.7% SLVT and
  14.4% LVT, well inside the 32% SLVT share. Layout repair sizes and swaps Vt on what is left.
* ECO 2's scan multiplexer path goes away with the fold. The saturation select is decoded beside
  the subtractors and adds one gate level behind the distance (Lane ALU).
* Partition ports: the 35% split (Budgets) leaves the measured port path about 30 ps.
* Top ports: the stream port path had +4.1 ps on release 2.1's top and is closed by the top's own
  synthesis and repair at 1.000 ns, with the port buffers at the pins as before.
* Hold: the new clock trees are repaired at the fast corner with the 10 ps margin of release 2.x,
  and the top's hold is repaired again on the extracted parasitics below 5 ps.
* Useful skew, macro moves and RTL restructuring are held in reserve for a class that the layout
  cannot close. None was needed (Results).

Area and power
~~~~~~~~~~~~~~

The outlines stay frozen, and utilization stays at the requirements' 54% within the floorplan
check's 2 points. The netlist synthesized at 1.000 ns has 3,372 um2 of cells against 3,433 um2 at
the RTL freeze, and an LVT or SLVT cell keeps its footprint. Workload power scales with the clock, so release 2.1's
figures give 27.1 mW per partition (24.35 mW x 1.111) and 152.8 mW for the top with its
partitions (137.49 mW x 1.111), under the locked ceilings of 29.8 and 168.2 mW. Each macro counts
2.22 mW in power and IR drop at both levels. The extra SLVT cells raise leakage, which is small at
the typical corner where power is judged.

Global route
~~~~~~~~~~~~

The partition's global route ended with 3 tracks over the router's adjusted capacity in releases
2.0 and 2.1, and so did the first 1 GHz layout, all among lane 0's source multiplexers. These map
to OA332x1, eight inputs on eleven sites, and the lanes hold about 2,800 of them in clusters of up
to 65 in a 5 um square. Attempts, each a full layout at 1.000 ns:

=============================================  =============================================
Attempt                                        Last global route
=============================================  =============================================
none (first 1 GHz layout)                      3 tracks on 3 edges
OA332x1 padded by one site a side              1 track, then 2 after the route stage's
                                               incremental route of the hold buffers
synthesis without OA332                        6 tracks on 6 edges
OA332x1 padded by two sites a side             1 track on 1 edge
three sites a side, and a full new route       none (tightest area 97% of what detailed
after any repair                               routing can fill)
=============================================  =============================================

Release 3.0 keeps three sites of padding on OA332x1 and routes every net again after a repair.
The top's last global route is covered in Results.

Results
~~~~~~~

Release 3.0 meets 1.000 ns at both levels and flat, in both modes, with no exception added (run
Y2, a clean ``make signoff`` at commit 57a5e06, then both release bars and the hand-off). No RTL
change beyond the fold, no useful skew and no macro move was needed.

==================================  ==========================  ==========================
Figure                              Release 2.1 at 1.111 ns     Release 3.0 at 1.000 ns
                                    (X2)                        (Y2)
==================================  ==========================  ==========================
Partition setup (SS), hold (FF)     +12.7, +10.8 ps             +11.9, +9.3 ps
Top setup, hold                     +115.1, +12.0 ps            +47.1, +11.5 ps
Flat, func: setup, hold             +35.1, +10.8 ps             +34.2, +9.3 ps
Flat, shift: setup, hold            +1375.7, +10.8 ps           +1394.0, +9.3 ps
SLVT share, partition and top       5.6%, 0.8%                  7.2%, 0.4%
LVT share, partition and top        14.9%, 3.1%                 16.0%, 2.8%
Partition utilization               54.4% (release 2.0)         54.0% without spares, 54.5%
                                                                with
Workload power, partition; top      24.35; 137.49 mW            26.84; 151.83 mW
with partitions                                                 (ceilings 29.8; 168.2 mW)
IR drop, partition; top; together   0.52%; 1.14%; 1.66%         0.65%; 1.26%; 1.91%
Wire length, partition; top         192,155; 277,959 um         188,328; 280,700 um
Global route overflow               partition 3 tracks, top     partition none, top 2 tracks
                                    none
==================================  ==========================  ==========================

The worst path of each class of the partition's functional mode at the slow corner, on release
2.1's databases at 1.000 ns (``make period-study``, run X2's databases) and on release 3.0's:

==============================  ========  ========  ==============================================
Class                           2.1       3.0       Worst path of release 3.0
==============================  ========  ========  ==============================================
partition ports                 +29.7 ps  +11.9 ps  ``bundle_lane[68]`` to ``read_select_b[12]``
CORDIC, two iterations a cycle  -57.5 ps  +35.5 ps  ``u_lane3.u_cordic.pass_done[2]`` to
                                                    ``iterate_y[17]``
CORDIC gain stage               -62.1 ps  +42.8 ps  ``u_lane3.u_cordic.final_x[0]`` to ``gain_b[19]``
MAC                             -58.6 ps  +45.2 ps  ``u_lane3.mac_a[6]`` to ``u_mac.product_high[21]``
ALU into the result register    -75.8 ps  +53.4 ps  ``u_lane1.alu_b[0]`` to ``u_alu.result[15]``
ALU scan multiplexer            -57.4 ps  over      the scan enable alone, as before ECO 2
(SE, SI)                                  150 ps
==============================  ========  ========  ==============================================

The partition's port split of 35% leaves the port path 11.9 ps, less than the 29.7 ps that
release 2.1's layout gave at the same split. Against release 2.1's worst port path at 900 MHz
(``bundle_lane[74]`` into ``read_select_a[0]``, run X2's sign-off report, whose delays the 1 GHz
study reads unchanged), release 3.0's path (run Y2) takes 17.1 ps longer from the port to the
register (233.1 against 216.0 ps), its capturing SDFHx2 in RVT asks 3.6 ps more setup time than
release 2.1's in LVT, and its clock comes 3.0 ps less early against the reference register (45.8
against 48.8 ps), which sums to the 17.8 ps. The read-select decode is mapped differently: an RVT
INVx1 with seven loads, an SLVT AND2x2 and an RVT AND4x1 (53.3, 33.3 and 46.9 ps) where release
2.1 had an SLVT INVx1, AND2x2 and AND3x1 (26.9, 28.5 and 24.3 ps), so the logic takes 53.8 ps
more, of which the port's buffers and the hold buffers give back 43.5 ps (two hold buffers of
62.9 ps where release 2.1 had three of 97.8 ps), and the port's own wire takes 6.7 ps more
(8.6 against 1.9 ps). The layout's setup repair stops at its 10 ps
margin and these paths end just above it, so 11.9 ps is where repair left them, not a limit of
the split. The register bank has +139.5 ps, and no macro read comes within the study's limit of
150 ps (the memory table gives every macro pin). The top's last global route leaves 2 tracks over
capacity, which stays open (``signoff/pending``, the runs record). The top's hand-off timing model
of run Y2 was pessimistic by up to 8.8 ps on two port groups against its 5 ps tolerance, because
the layout tool's timer, which writes the model, added a delay for inputs of one gate that carry
one signal; timed input by input as sign-off does, the model agrees within 1.0 ps (the runs
record, Release run Y3).

Power recovery at 1 GHz
-----------------------

Release 3.1 is release 3.0's function, period, outlines, pins, macros, spares and cycle behaviour
with each level's logic power cut by at least a tenth on the workload run. Logic power is
``power_mw`` less the assumed 2.22 mW of each macro, that is the total of sign-off's per-instance
table: 17.96 mW per partition and 26.70 mW of the top's own in release 3.0 (run Y3). The targets
are 25.0 mW per partition and 141.8 mW for the top with its partitions (locked), at most 41.8 mW of
the top's own, and in the kernel window logic power at least a twentieth below release 3.0's at
each level, with IR drop within its shares at that power.

Phases
~~~~~~

The workload run (``test=workload``, seed 1) lasts 5,121 core cycles and carries 1,568 bundles, all
of them from the Sobel kernel's program. The rest is the reset, the configuration resend, two
configuration settles and the drain. The kernel window runs from the edge that takes the first
bundle (3,291.5 ns) to the edge that takes the last one (4,915.5 ns). It is fixed as 3,291.0 to
4,916.0 ns, because the run has no random stall and its cycle behaviour is locked, and it is given
to sign-off's own power and IR checks by ``signoff/<level>_1ghz_kernel.toml`` (release 3.0) and
``signoff/<level>_1ghz_lp_kernel.toml`` (release 3.1), run with ``--only power,ir``. The bundle
count and times come from a bind probe on the handshake in the workload run on the RTL.

==============  ==========  ========  ========================
Phase           Cycles      Bundles   Bundles per cycle
==============  ==========  ========  ========================
whole run       5,121       1,568     0.306
kernel window   1,625       1,568     0.965 (57 cycles stalled)
==============  ==========  ========  ========================

Release 3.0's power
~~~~~~~~~~~~~~~~~~~

The figures below are sign-off's on release 3.0's routed databases (run Y3, commit 0cf9d29) for the
whole run, and of run K0, the kernel-window configurations on the same databases. The units come
from ``make power-breakdown``, which sorts the per-instance table by instance path and checks that
the rows add up to the run's total. The top's sign-off counts each partition at its own whole
run's 26.84 mW in both phases, so the top's kernel figure is judged on its own power.

=============================  ===========  ============  ===========  ============
mW                             partition,   partition,    top's own,   top's own,
                               whole run    kernel        whole run    kernel
=============================  ===========  ============  ===========  ============
internal                       15.10        17.14         23.80        25.60
switching                      2.32         5.09          1.87         4.46
leakage                        0.55         0.54          1.04         1.04
logic power                    17.96        22.78         26.70        31.09
of it, macros' own model       11.28        11.28         22.61        22.73
clock group                    1.48         1.53          0.99         1.23
sequential group               3.48         4.59          1.49         2.43
combinational group            1.72         5.38          1.62         4.71
assumed macro power            8.88         8.88          17.76        17.76
level's power                  26.84        31.66         44.46        48.85
IR drop, worst rail            0.65%        0.67%         1.26%        1.36%
=============================  ===========  ============  ===========  ============

Most of the logic power is the macros' own Liberty model. Each fakeram_256x64 draws 1.345 pJ on
each rising and each falling clock edge at its ``clk`` pin, with no condition on ``ce_in``, which
is 2.69 mW per macro at 1 GHz whether the macro is accessed or not. The local macros are never
accessed by the kernel, and the shared ones in a third of the cycles or less.

========================================  ===========  ============
Partition unit, mW (four lanes together)  whole run    kernel
========================================  ===========  ============
local memory macros                       11.28        11.28
CORDIC                                    1.56         3.04
clock tree (buffers and gates)            1.48         1.53
MAC                                       0.87         1.62
lane operand and result registers         0.94         1.28
partition's decode, input and port logic  0.46         0.99
local memory control                      0.49         0.49
repair cells between units                0.25         0.78
ALU                                       0.23         0.51
register bank                             0.20         0.64
operand multiplexers                      0.12         0.39
port and hold buffers, spares             0.08         0.25
========================================  ===========  ============

========================================  ===========  ============
Top unit, mW                              whole run    kernel
========================================  ===========  ============
shared memory macros                      22.61        22.73
clock tree                                0.99         1.23
repair cells between units                0.73         2.12
stream out                                0.42         1.01
crossbar                                  0.42         1.12
configuration copy and crossing           0.41         0.41
shared memory control                     0.34         1.01
stream in                                 0.23         0.47
transport                                 0.23         0.28
port and hold buffers                     0.19         0.42
ring node, resets, top's glue             0.14         0.30
========================================  ===========  ============

Idle shares
~~~~~~~~~~~

The share of core-clock edges at which a register group holds its value, and at which its load or
chip enable is high, comes from the workload run on the RTL with a probe bound to each group
(``make idle-shares``, run I0 at release 3.0's RTL). Lane groups are the mean of the sixteen lanes,
which agree within 0.1 points.

==========================================  ==========  ==========  ==========  ==========
Group                                       held, run   load, run   held,       load,
                                                                    kernel      kernel
==========================================  ==========  ==========  ==========  ==========
CORDIC fold and iteration registers         70.1%       29.9%       5.9%        94.1%
CORDIC final, gain and result registers     77.6%       22.4%       29.5%       70.5%
each of final, gain, magnitude and angle    92.5%       7.5%        76.5%       23.5%
MAC operands, products and accumulator      77.6%       22.4%       29.5%       70.5%
ALU operands and result                     70.1%       29.9%       5.9%        94.1%
register bank entry                         98.7%       1.3%        96.1%       3.9%
local memory control                        100%        0%          100%        0%
local macros, chip enable high              100%        0%          100%        0%
shared bank 0 macros, chip enable high      68.3%       29.9%       0.4%        94.2%
shared bank 1 macros, chip enable high      75.8%       15.0%       23.9%       46.9%
stream-in and stream-out beat registers     85 to 87%   n/a         53 to 58%   n/a
configuration copy                          99.9%       0.4%        100%        0%
==========================================  ==========  ==========  ==========  ==========

Fixes by their saving
~~~~~~~~~~~~~~~~~~~~~

A register that holds on a running clock costs 1.21 uW at 1 GHz (the local memory control's 402
registers, which never change, in run Y3), and one behind a stopped gate 0.09 uW (the register
bank). The estimates below take 1.12 uW per register per idle edge, and 2.69 mW per macro for each
edge without an access.

==========================================  ===========  ==========  ==========  ==========
Fix                                         partition,   partition,  top,        top,
                                            run          kernel      run         kernel
==========================================  ===========  ==========  ==========  ==========
clock gate on each macro, open on access    10.8         10.8        16.7        6.3
local memory control registers (402)        0.45         0.45
CORDIC final, gain and result (420)         0.44         0.36
MAC registers (564)                         0.49         0.19
configuration copy                                                   0.3         0.3
CORDIC iteration registers (300)            0.24         0.02
threshold voltage and size recovery         under 0.2    under 0.2   under 0.2   under 0.2
==========================================  ===========  ==========  ==========  ==========

The macro clock gates alone take 60% off the partition's logic power and 62% off the top's own on
the whole run, and 47% and 20% in the kernel window, against targets of 10% and 5%. We make this
fix first and judge the others on its result. Every register gate beyond it saves under 0.5 mW per
partition, and each one adds a gating check, a new branch of the clock tree with its hold
buffers, and a mutant site that a functional test can't see. The recovery stage on the routed
database works on leakage, which is 0.55 mW per partition in all. No operand isolation is made,
because the MAC and CORDIC operands already load only in their trigger bundles.

The saving on the macros is what the kit's memory model charges. A compiled memory whose model
conditions its clock energy on the chip enable would save less, and a memory that burns its clock
energy whatever the enable would save the same. The integration notes say so.

IR drop at the kernel window's power is 0.67% in the partition and 1.36% at the top (run K0),
2.03% together, against shares of 1.0%, 2.0% and 3%, so
release 3.0 holds its IR shares in both phases.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each ``vla_sram_256x64`` holds its macro and a ``vla_clock_gate`` in front of the macro's clock.
The gate's enable is the macro's chip enable, or the level's synchronized reset. Both come from
registers inside the level: the local memory's strobe is its T2 enable register, qualified by
``advance`` (the T1 valid register) for a load and by a register that marks a store's first cycle
after T2 for a store, and the shared memory's bank enable is decoded from its T1 registers and
the two stream engines' request registers. The enable is high during reset, and the gate's test
enable is ``test_mode``. A macro edge without the chip enable writes no word and leaves the read
data undefined in the macro's model, and no unit reads a macro's data after a cycle without an
access (the holding registers of both memories exist for that), so the gated macro behaves as one
of the ungated macro's behaviours. Twelve gates are added in all, four in each partition and eight
in the shared memory.

The layout takes each gate's clock pin where release 3.0 took the macro's: the tree builder leaves
the memories off the register tree, and the level's macro clock script feeds the gate from the root
buffer's net (partition) or from the branch of its stack (top). Placement leaves the gates at their
enable logic, up to 120 um from their macros at the top, so the clock tree stage moves each gate
next to its macro's clock pin and puts a BUFx12 between them, because the gate alone drives the
pin's 25 fF with a 380 ps slew at the slow corner.

Proof and tests
~~~~~~~~~~~~~~~

At release 3.1 (commit 8a4fea5, ``make equivalence-release-3.0``), each level's netlist was proved
equal to release 3.0's RTL. The proof tied each macro's clock pin to the clock port and removed the
macro's gate in a copy of the netlist, so every register, every port and every other macro pin was
compared with the macros as boxes. The unchanged netlist, whose macro clock pins sit behind their
gates, had to fail the same proof, and did at exactly the macro clock pins. From release 3.2 the
RTL differs from release 3.0's in the local memory's store timing and in stream-in's restart, so
the proof is not run on the head. That the gated macro acts as one of the ungated one's behaviours rests on the
macro model and on the holding registers (Macro clock gates above). A proof of it on the model
itself, with the 16,384-bit array synthesized as registers, gave no answer in 14 minutes, and it
is listed as not proved.

A testbench of its own at each level resets the core in the middle of traffic, in each of the four
phases of the kernel's bundle group, and reads every result register and the accumulator in the
first bundle after the release. Both benches run on the RTL (``make reset-traffic``, and as extra
benches of sign-off's coverage and mutant checks) and on the routed netlists (``make
reset-traffic-netlist``).

Spares
~~~~~~

Release 3.1's partition netlist, placed with release 3.0's spare points, leaves a register bank
cell 25.6 um from the nearest of 30 groups, over the 25 um reach. One more reach group goes where
the logic is farthest, so the partition has 31 groups (651 cells). The top keeps its 16 groups.

Results
~~~~~~~

Release 3.1 (run R2, commit ff156e9, clean checkout) against release 3.0 (runs Y3 and K0):

==========================================  ==============  ==============  ===============
Figure                                      Release 3.0     Release 3.1     Target
==========================================  ==============  ==============  ===============
partition ``power_mw``, whole run           26.84 mW        16.34 mW        at most 25.0 mW
partition logic, whole run                  17.96 mW        7.46 mW         a tenth off
partition logic, kernel window              22.78 mW        12.19 mW        at most 21.64 mW
top with partitions ``power_mw``            151.83 mW       93.54 mW        at most 141.8 mW
top's own power, whole run                  44.46 mW        28.20 mW        at most 41.8 mW
top's own logic, whole run                  26.70 mW        10.44 mW        a tenth off
top's own logic, kernel window              31.09 mW        25.38 mW        at most 29.54 mW
IR drop, partition (run / kernel)           0.65% / 0.67%   0.40% / 0.40%   1.0%
IR drop, top (run / kernel)                 1.26% / 1.36%   0.84% / 1.17%     2.0%
partition setup (SS) / hold (FF)            +11.9 / +9.3    +36.0 / +7.3    positive
top setup (SS) / hold (FF)                  +47.1 / +11.5   +36.8 / +7.9    positive
flat, func setup (SS) / hold (FF)           +34.2 / +9.3    +33.9 / +7.3    positive
flat, shift setup (SS) / hold (FF)          +1394.0 / +9.3  +1318.4 / +7.3  positive
SLVT share, partition / top                 7.2% / 0.4%     7.7% / 2.3%     at most 32%
==========================================  ==============  ==============  ===============

The macros' own model falls from 11.28 to 0.66 mW in the partition, whose local macros are never
accessed by the workload and keep their clock only through the reset, and from 22.61 to 6.18 mW at
the top. The other units move by less than 0.1 mW each. The twelve gates meet their gating checks
at the slow corner by 280 to 295 ps in the partition and 180 to 264 ps at the top (sign-off's
timing of run R2, enable pins of the macro gates).

The partition's port class, the tightest of release 3.0 at +11.9 ps, is +36.0 ps in release 3.1
(``bundle_lane[77]`` into ``read_select_a[9]``, still the partition's worst path). Synthesis of
release 3.1's netlist mapped the read-select decode anew, so the margin came back without a
setting of its own. Synthesis could hold it there by timing the decode against a tighter input
budget, and placement by keeping the decode beside the bundle pins, and neither is needed now.

Sizes
-----

The register bank depth is the sizing parameter, accepted within 12 to 24 entries. A trial
synthesis gave 23,639 partition cells at 16 entries, 22,983 at 12 and 24,301 at 24, so the depth
is 24, the one nearest the planned 27,000 cells. Every entry is addressable by the bundle's 5-bit
register fields. The counts below are from the synthesis at the slow corner, with registers kept
under their RTL names.

=====================================  ==========  ==========
Unit                                   Planned     Synthesis
=====================================  ==========  ==========
lane: register bank                    700         about 500
lane: ALU                              700         about 340
lane: MAC                              2,200       about 1,310
lane: CORDIC                           1,600       1,740 to 1,960
lane, in all                           5,900       4,880 to 5,120
partition: local memory control        3,400       1,294
partition, in all                      27,000      24,161
top: transport and flags               1,100       407
top: crossbar                          3,200       2,829
top: shared memory control             1,500       2,167
top: streams                           2,000       3,725
top: ring node and configuration       3,500       2,756
top: resets and clock gates            200         15
top, in all                            13,000      13,108
=====================================  ==========  ==========

The streams are larger than planned because each engine runs at one beat per cycle, which takes
two 256-bit beat registers in stream-in and two skid registers behind the beat register in
stream-out. The spine repeaters are added by the layout and are not in these counts.

RTL freeze
----------

The RTL is frozen at commit 62fa959, its last change (the stream-in input path). From there on an
RTL change needs a reason from a report, a review or a failing test, and is recorded in the runs.
At that commit, 54% partition utilization yields:

==============  ========================  ==============  ===============================================
Level           Outline                   Area            Derivation
==============  ========================  ==============  ===============================================
partition       95.742 x 130.68 um        12,511.6 um2    6,645 um2 placed / 0.535, 1,773 sites by 484
                                                          rows (Floorplan section)
top             273.24 x 273.24 um        74,660.1 um2    2 x 130.68 + 11.88 um channel, square; spine
                                                          273.24 - 2 x 95.742 = 81.756 um
==============  ========================  ==============  ===============================================

Release 2.0 changes the RTL once after the freeze, in the ALU, for saturating abs (Lane ALU), and
the RTL is frozen again at that commit, eb65053. The change adds no register, and the partition synthesizes to 24,658 cells against release 1.0's 24,157
(``make ci`` at commit a9421c1). Both outlines stay frozen at the figures above, which the
partition then fills to 54% (same run).
