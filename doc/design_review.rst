Design review
=============

The plan was reviewed against the requirements before the RTL was written, by reading and by
working concrete cases through it (rows R). A second reading of the plan added four cases (rows C).
The specification that followed, with its new bundle format, tile operations, flag path and
configuration crossing, was reviewed again in the same way, given only the requirements and the
specification (rows V). The table keeps each failing case, its severity, the fix that the
specification now carries, and the bench run or layout run that covers it. Bench runs are named by
their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 16-bit local store to pixel 0 of a row rewrites pixel 1 of the same lanes, because the
       macro has no write mask and both pixels shared one word.
     - serious
     - The local memory is split by pixel. Half j holds pixel j of all four lanes, so a 16-bit
       store writes one macro and a 32-bit store both.
     - ``test=random``
   * - R2
     - The sustained mix did not fit the ports. The CORDIC trigger needed three reads on two ports,
       and shuffles took every write slot.
     - serious
     - Operand registers are loaded by moves, and every operand, store datum and shuffle source can
       come straight from a result register. The workload is a real Sobel kernel with a slot table.
     - ``test=workload``
   * - R3
     - A gap on the bundle link let a later result overwrite one still waiting for its move.
     - serious
     - Stall slots. Every stage from T2 on advances only when the level's T1 register held a
       bundle.
     - ``test=random``
   * - R4
     - A stream-out read overwrote the lanes' shared load register between a load and its move.
     - serious
     - Stream-out has its own bank multiplexer and beat register. The lanes' shared load register
       loads only on bundle loads.
     - ``test=latency``
   * - R5
     - The reference's sign-extended fold gives 180 degrees for (-32768, -32768) at eight
       iterations.
     - serious
     - Folded values are unsigned and zero-extended. Magnitude and angle are unsigned 16 bits.
     - ``test=cordic``, model self-test
   * - R6
     - Under separate resets the configuration toggle crossing made phantom and lost writes.
     - serious
     - The crossing is reset as one unit, core registers are not served while the core is in
       reset, and the ring node sends its whole register set again after any reset.
     - ``test=reset``
   * - R7
     - A ``bundle_ready`` from a full-queue flag lost the fifth send, and one launched from the south
       end missed its budget.
     - serious
     - ``bundle_ready`` is a north-band register driven by a free-entry count that reserves the
       sends in flight. The flag word also leaves from a north-band register.
     - ``test=backpressure``, top placement timing
   * - R8
     - A register bank depth other than 16 would change the bundle's register fields.
     - minor
     - Register fields are 5 bits at every depth. An index at or above ``RF_DEPTH`` reads 0 and its
       write is dropped.
     - ``test=random``
   * - R9
     - The direct shared load path put clock-gated register bank flops on a partition port path.
     - serious
     - Every partition input lands in a port register, shared accesses reach the macros at T2, and
       port budgets count from the mean clock arrival.
     - partition placement timing
   * - R10
     - Macro inputs driven from adjacent registers miss the 50 ps hold at the fast corner.
     - minor
     - The tree clocks the macros slightly ahead of their input registers. Remaining hold buffers
       are counted in the estimates.
     - fast-corner hold in both sign-off runs, and the memory table
   * - C1
     - Local loads A and B in consecutive bundles followed by a stall slot. B's read lands at the
       stall edge and replaces A before a later bundle moves A.
     - serious
     - A read that lands at a stall edge goes into a holding register, and the load or read register
       takes it at the next advance edge. This holds in both memories.
     - ``test=random``
   * - C2
     - A sequencer that waits for the flags of a compare before it sends the next bundle hangs,
       because the flag path only advances with later bundles.
     - serious
     - The flag path runs on cycles. ``flag_valid`` pulses exactly 5 cycles after the compare's T0,
       once per compare bundle.
     - ``test=flags``
   * - C3
     - Stream-in and the kernel had no flow control over shared rows. A source running ahead
       overwrote rows not yet read, and a paused source let the kernel read rows not yet written.
     - serious
     - ``wait tile`` and ``release tile`` bundle operations. ``s_axis_tready`` falls while the next
       row has not been released.
     - ``test=tiles``
   * - C4
     - After a core reset alone, traffic was accepted before the ring node had sent the programmed
       configuration again.
     - serious
     - ``bundle_ready`` and ``s_axis_tready`` stay low until the core holds the whole resent
       configuration, at most 1,200 core cycles after release.
     - ``test=reset``
   * - V1
     - A ring reset alone in mid-traffic returned the core's configuration to its reset values while
       stream-in ran on the old range, so beats landed in rows that the kernel owned.
     - serious
     - The core marks its copy incomplete while the crossing is in reset and holds ``bundle_ready``
       and ``s_axis_tready`` low until the resend ends. Stream-in then restarts at ``in_base``.
     - ``test=reset``
   * - V2
     - With synchronous resets a handshake output stays high until the edge that first sees the
       reset, so a bundle or beat is taken at that edge and lost.
     - serious
     - The core's four handshake outputs and ``ring_out_valid`` are gated by the synchronized reset,
       which asserts asynchronously.
     - ``test=reset``
   * - V3
     - The ring node decided whether to serve a write from an asynchronously asserted reset, so the
       flit and the register could disagree.
     - serious
     - The serve decision uses the core's reset state through a plain two-stage synchronizer.
     - ``test=reset``, sign-off crossings
   * - V4
     - The specification had no floorplan, pin windows or budget derivation. Pins can only lie where
       no partition is below them.
     - serious
     - Floorplan, timing budget and power sections, with pins in the spine and the channel mouth.
     - top floorplan check
   * - V5
     - A kernel could not know when a sent row could be stored again, since it cannot see
       ``m_axis``.
     - serious
     - A send holds its queue entry until its row is read, so a row may be reused after eight more
       sends.
     - ``test=backpressure``
   * - V6
     - Bundles taken in the two cycles before a core reset could still write the register bank,
       because the partitions reset two cycles after the top.
     - minor
     - The specification states that those writes may or may not land.
     - not tested (the outcome is free)
   * - V7
     - The plan and the interface gave different T0 edges for a ``wait tile`` bundle that carries a
       compare.
     - minor
     - T0 of a ``wait tile`` bundle is the edge at which its wait ends, in both.
     - ``test=tiles``
   * - V8
     - A ``wait tile`` with too few free rows for the next tile never ends, flits just after a ring
       reset were dropped without a stated window, and status read during a core reset was stale.
     - minor
     - The specification states the rule for waits, the three-edge windows after each reset, and
       status reads as 0 while the core is in reset.
     - ``test=reset``
   * - V9
     - In a row layout, lanes 0 and 15 need neighbours from the next 16 columns, which the crossbar
       cannot reach, so a Sobel kernel on a real image gives 14 useful results per 16 computed
       (3.5 per cycle).
     - minor
     - Not changed. The array computes four results per cycle. The workload treats its 16-column
       tile as periodic, and a real image is processed in overlapping tiles. A shuffle across two
       consecutive source rows would remove the loss at the cost of 256 spine flops and a crossbar
       of twice the size.
     - ``test=workload``

Spare cells
-----------

The spare-cell plan of release 2.0 (the specification's Spare cells section) was reviewed before
the flow changed, given only the specification and the plan, by working cases through it and
recomputing its figures (rows S). Its first version had 21-cell groups with no high tie, one group
on each lane's ALU and register bank, one on the local memory's control, three on the port edge
and 14 groups at the top. The table gives each failing case and what the specification now says.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ECO 1 could not be made again from the spares that one lane reaches. A group has five cells
       that can set a bit and one that can clear one, and ECO 1 needs 15 and 1 a lane. With the
       lanes interleaved, an ALU result bit was about 30 um from its lane's MAC and CORDIC groups.
     - serious
     - Two groups on each lane's ALU, one at its cells' centroid and one at its result register's.
       The floorplan check counts, for each lane's result register, the spares within 30 um in
       groups nearer to it than to any other lane's, and needs ECO 1's cells of one lane.
     - floorplan check, ALU result item (placed partition: 20, 25, 20 and 15 cells that set a
       bit in lanes 0 to 3)
   * - S2
     - The spare flop has a tied clock and is in no chain, so a timer can report it as an
       unclocked register, and its state is never known.
     - serious
     - Kept as planned. A clocked scan flop would load the tree and join a chain as a cell with no
       function. The state of an unused spare reaches nothing. Sign-off's ``constrained``,
       ``clocks`` and ``slack`` groups pass with the tied clocks, and flat timing counts the spare
       flops apart and notes them.
     - partition sign-off with spares (``constrained``, ``clocks``, ``slack``); flat timing note;
       whole runs of release 2.0
   * - S3
     - CI might never see the spares if they were created after the database that CI checks, and
       the top is not placed in CI.
     - serious
     - The spares are created in the placement stage, whose database the CI floorplan check reads.
       ``make signoff`` runs the same check on the placed top.
     - CI floorplan check of the partition; ``make signoff``, floorplan check of the top
   * - S4
     - One TIELOx1 drives 43 inputs over about 8 um, not 3 um. Tied low controls AND, NAND and
       AO22 inputs, so a fix that uses such a cell cannot leave an unused input on the tie.
     - minor
     - The text gives the net as it is. A TIEHIx1 with its output open is added to each group for
       inputs that a fix must hold high. No fanout limit applies in the kit's Liberty or the SDC.
     - sign-off ``electrical``
   * - S5
     - The first metal-only ECO would break the floorplan check (fewer spares of a kind, inputs off
       the tie) and the hand-off list would still show used spares as free.
     - minor
     - A spare that an ECO uses is renamed ``eco<n>_`` in place of ``spare_``, so the check and
       the list count only free ones.
     - the next metal-only ECO
   * - S6
     - Three port groups at a sixth, a half and five sixths of the height left a register at the
       edge's end 27.8 um from a group, in the half that holds 335 of the 365 pins.
     - minor
     - Four port groups at the eighths of the edge.
     - floorplan check, reach item
   * - S7
     - One local memory group at the centroid of the memory's control falls between the two macro
       pin channels and serves neither well.
     - minor
     - One group in the middle of each pin channel, found from the macros' edges.
     - floorplan check, reach item
   * - S8
     - The top had no reach group and 1.8 um of margin at the spine's corners against the 45 um
       reach, and a band point lay 0.44 um from the keep-out.
     - minor
     - Seven bands at the top (16 groups). Reach is judged after the detailed placement in the
       placement stage, which stops if a logic cell is out of reach, and again by the floorplan
       check.
     - placement stage; floorplan check of the top
   * - S9
     - The text gave the flop's lack of a reset to the kit, which has DFFASRHQNx1, and claimed that
       any kind can stand in for another, which needs inverters.
     - minor
     - The reason is the design's synchronous reset, and De Morgan's rules are stated with the
       inverters that they need.
     - not tested (text)

Speed grade 1 GHz
-----------------

The plan of the 1 GHz grade (the specification's Speed grade 1 GHz section) was reviewed before
its first layout against the items below, each with the run that now shows it (rows G). Run Y2 is
release 3.0's clean ``make signoff`` and its release bars (the runs record, Release run Y2). Run
Y3 repeats them on the same layout, byte for byte, and passes the hand-off comparison (Release
run Y3).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At release 2.x's split of 30%, the partition's worst port path (``bundle_lane`` into the
       read-select decode, 320 ps of its 333 ps at 900 MHz) fails by about 20 ps at 1.000 ns.
     - serious
     - The partition keeps 35% of the period (350 ps) and the top 65% (650 ps), derived from the
       measured paths. The top's wiring used at most 449 ps at 900 MHz.
     - Y2: partition setup on every port (worst path a port path, +11.9 ps at SS, ``bundle_lane[68]`` into ``read_select_b[12]``), flat timing
       across the boundary in both modes (partition to top +375.3 ps and top to partition +209.9 ps setup, +29.1 and +68.0 ps hold)
   * - G2
     - ECO 2 loads the saturation through the result registers' scan multiplexers from the
       subtractors' carries, which at 1.000 ns fails by 57.4 ps (52 endpoints), and a select
       behind bit 15 of the result measured -129.5 ps at 1.111 ns.
     - serious
     - The fold decodes the saturation from the operands' signs and low bits beside the
       subtractors, proved equal to release 2.1's RTL.
     - Y2: the locked bench's absdiff cases (``test=flags`` and the partition bench),
       ``make equivalence-fold``, setup into every result register (+53.4 ps at worst, lane 1's bit 15, ``make period-study`` on Y2's partition run)
   * - G3
     - More LVT and SLVT cells and sizing might need area, and the plan left the 54% utilization
       open next to the partition's 3-track overflow.
     - minor
     - Utilization stays at 54% within 2 points (a Vt swap keeps the footprint). The overflow is
       fixed at its cause, the OA332x1 clusters, by padding, with three attempts recorded.
     - Y2: floorplan check (54.0% without spares, 54.5% with), route stage (partition none, top in
       ``signoff/pending``)
   * - G4
     - The macros' power at 1 GHz was not stated, and a level's IR drop could pass alone and fail
       with the other's.
     - minor
     - Each macro counts 2.22 mW (2.0 mW scaled by frequency) in power and IR drop at both levels,
       and the two levels' drops are summed against 3%.
     - Y2: power and IR of each level's sign-off, ``make check-levels`` (partition 26.84 mW and 0.65%, top with partitions 151.83 mW and 1.26%, 1.91% together)
   * - G5
     - Patterns of release 2.1 do not fit the new chains, since synthesis and placement are new.
     - minor
     - Every chain is shifted through on the routed netlists of both levels, and the integration
       notes ask for new patterns.
     - Y2: ``make scan-shift-partition scan-shift-top`` (8 chains of 498 to 499 flops in the partition, 40 of 408 to 499 at the top)

Power recovery at 1 GHz
-----------------------

The plan of release 3.1 (the specification's Power recovery at 1 GHz section) and its locked limits
were reviewed before the first RTL change against the items below (rows P), each with the run that
now shows it. Run K0 is release 3.0's kernel window and run R1 release 3.1's clean ``make signoff``
with its release bars (the runs record, Release 3.1).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The measured run is mostly cycles without a bundle (5,121 cycles, 1,568 bundles), so a
       tenth on the whole run could leave the kernel's own power about 4% lower, and IR drop was
       judged at the diluted power.
     - serious
     - The whole run keeps its locked target, and the kernel window (3,291.0 to 4,916.0 ns) is
       measured by sign-off's own power and IR checks on both releases: a twentieth off each
       level's logic power there, and IR within the shares at that power.
     - K0 and R1: kernel-window logic power 22.78 to 12.19 mW in the partition and 31.09 to 25.38 mW of the top's own, IR drop 0.40% and 1.17%, 1.57% together (``make check-power``)
   * - P2
     - Operand isolation of the multiplier and the CORDIC fold adds switching on this workload,
       whose operands load only in their trigger bundles.
     - serious
     - No operand isolation. The fixes are ranked by the measured breakdown and idle shares, and
       the macro clock gates come first, since the macros' own model holds 63% of the partition's
       logic power and 85% of the top's.
     - Y3, K0 and R1: ``make power-breakdown`` before and after in both phases, ``make
       idle-shares`` (I0)
   * - P3
     - A gate enabled only by a unit's registered valid keeps its registers from the synchronous
       reset, so a reset in the middle of traffic could leave old results readable.
     - serious
     - Each new gate's enable is the macro's chip enable or the synchronized reset, from registers
       inside the level, and its test enable is ``test_mode``. No register gets a new gate.
     - R1: the reset benches of both levels (``vla_partition_reset_tb``, ``vla_reset_tb``) on the
       RTL (``make reset-traffic``, and sign-off's coverage and mutant checks, which run them as
       extra benches); from release 3.2 also on the routed netlists (``make
       reset-traffic-netlist``, run U4)
   * - P4
     - A sequential proof at the partition's ports has never decided on this design, so a proof
       of every power change at that level would end undecided.
     - serious
     - Each level's netlist is proved equal to release 3.0's RTL with the macros' clock pins tied
       to the clock, and must fail at exactly those pins with the gates in. The gated macro's
       equality to the ungated one on the memory model gave no answer and is listed.
     - R1: ``make equivalence-release-3.0`` at both levels, sign-off's equivalence and mutant
       checks
   * - P5
     - A threshold-voltage and size recovery stage would spend the margin that sign-off reads
       lower than the layout's timer, on the class with 11.9 ps.
     - serious
     - The stage stops at the repair margins and leaves the tree and the port paths alone. It is
       not made in release 3.1, because the macro clock gates meet every power target with a wide
       margin and the stage's estimate is under 0.2 mW per level.
     - R1: sign-off's slack at both levels and flat timing in both modes (no recovery stage)

The review did not reach the top's own cut (now a target of 41.8 mW), hold in shift mode where
chains enter gated groups (no register is newly gated, and the macro gates are open in
``test_mode``), or enables from top ports (every macro gate's enable comes from registers).

Equivalent mutant
-----------------

The partition's mutant draw leaves one survivor in the control logic that no bench can catch.
Mutant 107 inverts the condition of ``iterate_quadrant <= fold_quadrant`` in the CORDIC of lane 3,
so the quadrant register loads on every advance except the one on which ``fold_valid`` is high.

The quadrant register is read only on the advance with ``pass_done[3]`` high, four advances after
``fold_valid``. ``fold_quadrant`` changes only at the end of an advance with ``start`` high, and
``fold_valid`` is high on the advance after it. A vector is accepted at most every fourth advance,
so no other fold lands between the load and the read, and the RTL and the mutant both hold the
quadrant of the vector in flight when it is read. They differ only from a state with folds on
consecutive advances, which a power-up without reset can reach and the reset never does.

The proof takes the mutant as a patch to a copy of the RTL. The patched copy is synthesized and
compared with the unchanged RTL after the reset, with every clock listed, at the CORDIC's ports
(``make equivalence-mutant``) and at the partition's (``make equivalence-mutant-partition``).

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Compared at
     - Result
     - Scope
   * - CORDIC ports (``vla_cordic``)
     - equivalent, exit 0, 32 s
     - From one cycle of ``reset``, every register reset. This covers the single mutated lane of
       the draw.
   * - partition ports (``vla_partition``)
     - no answer, exit 2, after 44 and 35 min
     - All four lanes mutated, from two cycles of ``core_rst_n`` low. No proof.

The mutant is listed as equivalent on the proof at the CORDIC's ports. Every CORDIC of the
partition sees its ``reset`` one cycle after ``core_rst_n`` falls. By that argument, not by a
proof of the checker, the result carries over to the partition's ports. Note that a related
change, loading the quadrant on ``start`` instead of ``fold_valid``, gave a counterexample at the
CORDIC's ports in 3 s, so the comparison does see a change of the quadrant timing.
