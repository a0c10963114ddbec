Dillweed-VLA interface
======================

Dillweed-VLA is driven by a scalar sequencer through a 96-bit bundle link, exchanges image rows with
the SoC through two 256-bit AXI4-Stream ports, and is configured over the chip's daisy-chained
register ring. This note gives what is seen at the ports and in the programmer-visible registers,
fully enough to verify from. Every behaviour is stated in bundles, not cycles, unless it says
otherwise, because stall slots never change a result.

Top ports
---------

Every port is on ``core_clk`` unless the table says otherwise.

============================  =====  ======  ==========================================================
Port                          Dir    Width   Meaning
============================  =====  ======  ==========================================================
``core_clk``                  in     1       core clock, 1 GHz (900 MHz up to 2.1)
``core_rst_n``                in     1       core reset, active low, asynchronous assertion
``bundle_valid``              in     1       a bundle is offered on ``bundle_data``
``bundle_ready``              out    1       the bundle register will take the offered bundle
``bundle_data``               in     96      the bundle, format below
``flag_valid``                out    1       one-cycle pulse, one per compare bundle
``flag_word``                 out    16      bit L is lane L's compare result; held between pulses
``s_axis_tvalid``             in     1       stream-in beat offered
``s_axis_tready``             out    1       stream-in beat taken when both are high
``s_axis_tdata``              in     256     one shared-memory row, lane L in bits 16L+15..16L
``s_axis_tlast``              in     1       last row of a tile
``m_axis_tvalid``             out    1       stream-out beat offered
``m_axis_tready``             in     1       stream-out beat taken when both are high
``m_axis_tdata``              out    256     one shared-memory row, lane L in bits 16L+15..16L
``m_axis_tlast``              out    1       the send's last bit
``ring_clk``                  in     1       ring clock, 100 MHz, asynchronous to ``core_clk``
``ring_rst_n``                in     1       ring reset, active low, asynchronous assertion
``ring_in_valid``             in     1       a flit arrives (``ring_clk``)
``ring_in_data``              in     32      the flit (``ring_clk``)
``ring_out_valid``            out    1       a flit leaves (``ring_clk``)
``ring_out_data``             out    32      the flit (``ring_clk``)
``scan_en``                   in     1       scan shift enable, 0 in functional mode
``test_mode``                 in     1       test mode, 0 in functional mode
``scan_in``                   in     40      scan chain inputs
``scan_out``                  out    40      scan chain outputs
============================  =====  ======  ==========================================================

Scan chains 0 to 31 run through the partitions (chain 8p+i is chain i of partition p), chains 32 to
38 through the top's core registers and chain 39 through the ring registers. In the RTL the
partitions' scan ports are wired to their top ports, the top's own scan outputs are tied low, and
the chains are stitched in the layout.

Bundle format
-------------

A bundle is taken at the rising edge of ``core_clk`` where ``bundle_valid`` and ``bundle_ready``
are both high. That edge is T0 of the bundle, except for a ``wait tile`` bundle, whose T0 is the
edge at which its wait ends. A wait ends at the first edge, from its handshake on, at which a
complete tile is waiting, so a wait that finds one is not held and its T0 is its handshake edge.
An offer may be withdrawn or changed until it is taken. Bits [95:19] are the lane fields, sent to
every lane alike; bits [18:0] are used by the top.

===========  ===========  ========================================================================
Bits         Field        Meaning
===========  ===========  ========================================================================
95:91        ``ra``       register bank read index A
90:86        ``rb``       register bank read index B
85:82        ``ws``       write move source (0: no write)
81:77        ``wd``       write move destination index
76:61        ``imm``      16-bit immediate; bits 8:0 are also the local memory row
60:57        ``alu_op``   ALU trigger, opcode (0: none)
56:53        ``alu_a``    move into ALU operand A (0: none)
52:49        ``alu_b``    move into ALU operand B (0: none)
48:47        ``mac_op``   MAC trigger (0: none, 1: multiply, 2: accumulate, 3: subtract)
46:43        ``mac_a``    move into MAC operand A (0: none)
42:39        ``mac_b``    move into MAC operand B (0: none)
38           ``cor_go``   CORDIC trigger
37:34        ``cor_x``    move into CORDIC operand X (0: none)
33:30        ``cor_y``    move into CORDIC operand Y (0: none)
29:26        ``sh``       move into the shuffle source register, and trigger a shuffle (0: none)
25:22        ``st``       move into the store operand register (0: none)
21:20        ``lm_op``    local memory (0: none, 1: load, 2: store 16 bits, 3: store 32 bits)
19           ``lm_pix``   pixel of a 16-bit local store
18:16        ``sm_op``    shared memory and stream control, table below
15:7         ``sm_row``   shared memory row
6:2          ``sh_pat``   shuffle pattern
1            ``so_last``  ``m_axis_tlast`` of a send
0            (reserved)   ignored
===========  ===========  ========================================================================

Register indices are 5 bits at every register bank depth. A read of an index at or above
``RF_DEPTH`` returns 0, and a write to one is dropped. ``RF_DEPTH`` is 24, the depth that brings
the partition nearest its planned size (see the specification's sizes).

Sources
~~~~~~~

Every move field (``ws``, ``alu_a``, ``alu_b``, ``mac_a``, ``mac_b``, ``cor_x``, ``cor_y``, ``sh``,
``st``) names one of the lane's 16-bit sources. Code 0 means that the field makes no move.

=====  =======================================================================================
Code   Source
=====  =======================================================================================
1      read port A, bank entry ``ra``
2      read port B, bank entry ``rb``
3      ``imm``
4      ALU result register
5      MAC result register (the accumulator read out, below)
6      CORDIC magnitude register
7      CORDIC angle register
8      local load register, pixel 0
9      local load register, pixel 1
10     shared load register (this lane's element of the loaded row)
11     shuffle result register
12-15  reserved, read as 0
=====  =======================================================================================

Bundle timing
~~~~~~~~~~~~~

Bundle k reads its sources once, after bundle k-1's write move and before its own. So:

* a write move in bundle k is seen by the read ports of bundle k+1 and later;
* a move into an operand register takes effect for a trigger in the same bundle;
* a result register holds its value until its unit's next result lands.

The following table gives the first bundle that sees each result, counted from the bundle k that
triggers it. A result stays visible until the next result of the same unit lands.

================================  ===================  =================================================
Unit                              First bundle to see  Notes
================================  ===================  =================================================
write move                        k+1                  read ports
ALU result                        k+2
MAC result                        k+4                  readout of the accumulator after bundle k's op
CORDIC magnitude and angle        k+8                  both land together
local load                        k+3                  both pixels
shared load                       k+3
shuffle                           k+3
================================  ===================  =================================================

A write move in bundle k+3 therefore places a load or shuffle result in the register bank. Counted
in cycles from T0 to the edge that writes the bank, a local load, a shared load and a shuffle each
take 5 cycles when the link does not stall.

Stall slots
~~~~~~~~~~~

A cycle in which the bundle register passes no bundle on is a stall slot. Stall slots change no
result: every unit, pipeline, result register and memory read advances by bundles. The only
exception is the flag path, which runs on cycles (below).

ALU
~~~

The ALU triggers on ``alu_op`` and computes from operand registers A and B after the bundle's
moves. Arithmetic is 16-bit two's complement and wraps, except abs and absdiff, which saturate.
Shift amounts are B[3:0].

======  =========  ==============================================  =====
Code    Name       Result                                          Flag
======  =========  ==============================================  =====
0       none       no trigger
1       add        A + B
2       sub        A - B
3       and        A & B
4       or         A | B
5       xor        A ^ B
6       shl        A << B[3:0]
7       shr        A >> B[3:0], zero fill
8       sra        A >> B[3:0], sign fill
9       min        signed minimum
10      max        signed maximum
11      abs        \|A\|, saturating (abs of -32768 is 0x7FFF)
12      lt         1 if A < B signed, else 0                       yes
13      eq         1 if A = B, else 0                              yes
14      ltu        1 if A < B unsigned, else 0                     yes
15      absdiff    \|A - B\|, saturating (0x7FFF above 32767)      no
======  =========  ==============================================  =====

A compare (codes 12 to 14) writes 0 or 1 to the ALU result register and sets the lane's flag to
the same bit.

Abs saturates from release 1.1, where it was made as ECO 1, and in the RTL itself from release
2.0. In release 1.0, abs wraps, and abs of -32768 is 0x8000. Every other operand of abs, and every
other code, gives the same result in every release, at the same bundle.

=====================  =============  =============  ========================================
Release                abs of -32768  abs of -32767  abs of any other A
=====================  =============  =============  ========================================
1.0                    0x8000         0x7FFF         \|A\|
1.1 to 3.0             0x7FFF         0x7FFF         \|A\|
=====================  =============  =============  ========================================

Absdiff saturates from release 2.1, where it is made as ECO 2, and in the RTL itself from release
3.0. Up to release 2.0 it gives the low 16 bits of \|A - B\| taken on the 17-bit difference, so a
distance above 32767 reads as a negative number. Every other absdiff result, and every other code,
is the same in releases 2.0, 2.1 and 3.0, at the same bundle (result at k+2) and with no flag.

=======  =======  ===========  ===========  ==================
A        B        \|A - B\|    Release 2.0  Releases 2.1, 3.0
=======  =======  ===========  ===========  ==================
32767    -32768   65535        0xFFFF       0x7FFF
-32768   32767    65535        0xFFFF       0x7FFF
0        -32768   32768        0x8000       0x7FFF
-1       32767    32768        0x8000       0x7FFF
100      -32667   32767        0x7FFF       0x7FFF
100      -32666   32766        0x7FFE       0x7FFE
32767    0        32767        0x7FFF       0x7FFF
=======  =======  ===========  ===========  ==================

MAC
~~~

The MAC multiplies operand registers A and B as signed 16-bit numbers into a 40-bit two's
complement accumulator that wraps: multiply sets ``acc = A*B``, accumulate sets ``acc = acc + A*B``,
subtract sets ``acc = acc - A*B``. Operations of consecutive bundles chain, one per bundle. The MAC
result register holds the accumulator after the op, read out as ``acc >>> shift`` (arithmetic) and
then, if ``saturate`` is set, clamped to -32768 to 32767, else its low 16 bits. ``shift`` (0 to 31)
and ``saturate`` come from configuration register 0x03.

CORDIC
~~~~~~

The CORDIC triggers on ``cor_go`` and converts the signed vector (X, Y) of its operand registers to
magnitude and angle, as the reference document "CORDIC rectangular-to-polar coordinate processor"
(OpenCores cordic project, rect2polar) describes, with eight iterations and unsigned folding. The
following integer steps are exact.

1. Fold. ``xa = |X|``, ``ya = |Y|`` as unsigned 16-bit numbers (``|-32768| = 32768``).
   ``q_xneg = X < 0``, ``q_yneg = Y < 0``, ``q_swap = ya > xa``. If ``q_swap``, exchange xa and ya.
2. Start. ``x = xa * 16`` and ``y = ya * 16`` as 21-bit two's complement numbers (zero-extended;
   both start non-negative), ``z = 0`` as a 20-bit number.
3. Iterate for n = 1 to 8 with ``atan = [0x12E40, 0x09FB4, 0x05111, 0x028B1, 0x0145D, 0x00A2F,
   0x00518, 0x0028C]``. With ``dx = x >>> n`` and ``dy = y >>> n`` (arithmetic): if y is
   non-negative, ``x += dy``, ``y -= dx``, ``z += atan[n]``; else ``x -= dy``, ``y += dx``,
   ``z -= atan[n]``. x and y wrap at 21 bits, z at 20 bits. All three updates use the old values.
4. Gain. ``r = x mod 2^20`` (unsigned); ``ra = r - r // 8``; ``rb = ra - ra // 64``;
   ``rc = rb - rb // 512``. The magnitude is ``rc // 16`` (unsigned 16 bits, at most 46,387).
5. Angle. ``a = (z >> 4) mod 2^16``. If bits 14 and 13 of a are both 1, ``a1 = 0``, else
   ``a1 = a mod 2^14``. If ``q_swap``, ``a2 = 0x4000 - a1``, else ``a2 = a1``. If ``q_xneg``,
   ``a3 = 0x8000 - a2``, else ``a3 = a2``. If ``q_yneg``, ``a4 = (0x10000 - a3) mod 2^16``, else
   ``a4 = a3``. The angle is a4, unsigned, 0x10000 per full turn.

A lane accepts a CORDIC trigger at most every four bundles. A trigger in the three bundles after an
accepted one is dropped, and leaves the results of the accepted one. Sixteen lanes therefore give
four results per cycle at most.

Local memory
~~~~~~~~~~~~

Each partition's local memory holds 512 rows of two 16-bit pixels per lane. The row is
``imm[8:0]``.

==========  ========================================================================================
``lm_op``   Effect
==========  ========================================================================================
1 load      the local load register gets pixel 0 and pixel 1 of the row
2 store 16  pixel ``lm_pix`` of the row gets read port A; the other pixel is unchanged
3 store 32  pixel 0 gets read port A and pixel 1 gets read port B
==========  ========================================================================================

A store in bundle k is seen by a load in bundle k+1. Consecutive stores to the two pixels of one
row, in either order and with or without other bundles between, leave both pixels written.

Shared memory, streams and tiles
--------------------------------

The shared memory holds 512 rows of 256 bits. Lane L's element of a row is bits 16L+15..16L.

=========  ===============  =============================================================================
``sm_op``  Name             Effect
=========  ===============  =============================================================================
0          none
1          load             every lane's shared load register gets its element of row ``sm_row``
2          store            row ``sm_row`` gets every lane's store operand register
3          store and send   as store, then row ``sm_row`` is queued for stream-out
4          send             row ``sm_row`` is queued for stream-out
5          wait tile        the bundle waits until a stream-in tile is complete, and takes that tile
6          release tile     the oldest taken tile's rows are given back to stream-in
7          (reserved)       as 0
=========  ===============  =============================================================================

A shared store writes the store operand register as it was before the storing bundle's own moves,
so its data is moved in an earlier bundle. A store in bundle k is seen by a load in bundle k+1 and
by a send in bundle k or later. A queued send carries ``so_last`` to ``m_axis_tlast``.

A send occupies one of eight queue entries from its bundle until its row has been read. A bundle
with a send is therefore taken only when the row of the eighth send before it has been read, so a
kernel may store into a sent row again, or release the tile that holds it, once it has issued eight
more sends. An output buffer of at least eight rows is safe in this way.

Stream-out
~~~~~~~~~~

Sends leave on ``m_axis`` in the order of their bundles, one beat each, and none is lost. The beat
is the row as it stands when the stream engine reads it, which is at or after the send's own
bundle and before the bundle with the eighth later send. A store to a queued row between those two
bundles may or may not appear in its beat. ``m_axis_tvalid`` stays high until the
beat is taken, and ``m_axis_tdata`` and ``m_axis_tlast`` do not change meanwhile.

``bundle_ready`` falls when the stream-out queue could not take one more send from a bundle in
flight. The queue holds eight sends. Stream-out delivers up to one beat per cycle and stream-in
takes up to one beat per cycle, in the bank cycles that bundles leave free.

Stream-in and tiles
~~~~~~~~~~~~~~~~~~~

Stream-in writes the beats it accepts into rows ``in_base``, ``in_base+1`` and so on up to
``in_limit``, and then wraps to ``in_base`` (configuration registers 0x01 and 0x02, with
``in_base <= in_limit``). A tile is the run of beats up to one with ``s_axis_tlast`` high.

* ``s_axis_tready`` is low while the next row to write has not been released, so a beat never
  overwrites a row that the kernel still owns. The stream starts with every row of the range free.
* A tile is complete once its last row is in the memory. ``wait tile`` holds its bundle, with
  ``bundle_ready`` low, until a complete tile is waiting; it then takes that tile, and every load in
  that bundle or later sees the whole tile.
* ``release tile`` gives back the rows of the oldest tile that a ``wait tile`` took. A release with
  no tile taken is ignored.
* At most four tiles can be complete or taken without release; the stream then stops taking beats.
* A tile longer than the range, a ``wait tile`` issued while the taken tiles leave too few free
  rows for the next tile, or a ``wait tile`` issued while four tiles are taken, never ends. The
  kernel releases a tile before it waits for one that cannot fit.
* When the core's configuration copy is complete (after every reset, below), stream-in starts
  again at ``in_base`` with every row of the range free and no tile.
* A write to ``in_base`` or ``in_limit`` makes stream-in start again at ``in_base`` with every row
  of the new range free and no tile, as after a reset, once the write reaches the core's copy.

The kernel knows where each tile starts, since the rows are filled in order from ``in_base``.
A bundle store into a row that stream-in owns (not yet taken by a wait) leaves the row's content
undefined. Bundle accesses always have the memory when they need it; the streams use the remaining
bank cycles.

Shuffle
-------

A shuffle is triggered by a nonzero ``sh`` field. Every lane's shuffle source register gets its
source, and every lane's shuffle result register later gets the source register of lane
``src(d)``, where d is its own lane number and ``src`` is given by ``sh_pat``:

==========  ======================================================
``sh_pat``  Source lane of destination lane d
==========  ======================================================
0-15        (d + sh_pat) mod 16 (0 is the identity)
16-19       d xor 1, 2, 4 or 8
20          15 - d
21          0 (broadcast of lane 0)
22-27       d (reserved, as identity)
28-31       programmed pattern 0 to 3 (configuration 0x10 to 0x1F)
==========  ======================================================

Flags
-----

A compare in any lane reaches ``flag_word`` with a one-cycle ``flag_valid`` pulse exactly 5 cycles
after the bundle's T0 (``flag_valid`` is high in the cycle after edge T0+5), whatever follows on the
link. There is one pulse for each compare bundle, so two compare bundles give pulses as many cycles
apart as their T0 edges, and ``flag_word`` holds its value until the next pulse.

Configuration ring
------------------

The ring node forwards every flit one ``ring_clk`` cycle later and serves the flits addressed to
it. A flit is 32 bits:

======  ===========  =========================================================
Bits    Field        Meaning
======  ===========  =========================================================
31:30   ``cmd``      0 write, 1 read, 2 write done, 3 read data
29:24   ``hop``      nodes still to pass; the node that sees 0 serves the flit
23:16   ``reg``      register address
15:0    ``data``     write data, or read data in a response
======  ===========  =========================================================

A flit with ``hop`` above 0 leaves with ``hop - 1`` and is otherwise unchanged. A command flit
(``cmd`` 0 or 1) with ``hop`` 0 leaves with ``hop`` 63. If served, a write leaves with ``cmd`` 2
and its data unchanged, and a read with ``cmd`` 3 and the register's value in ``data``. A
response flit (``cmd`` 2 or 3) with ``hop`` 0 leaves as it came, with ``hop`` 63. A write to a core register while the core is
in reset is not served: it leaves with ``cmd`` 0 and ``hop`` 63, and the register is unchanged.
``ring_out_valid`` is ``ring_in_valid`` one cycle later.

=======  =======  =========  =====================================================
Address  Access   Reset      Meaning
=======  =======  =========  =====================================================
0x00     read     0x7A01     identification
0x01     r/w      0x0000     ``in_base`` [8:0]
0x02     r/w      0x00FF     ``in_limit`` [8:0]
0x03     r/w      0x0000     MAC readout: ``shift`` [4:0], ``saturate`` [5]
0x10+    r/w      identity   programmed shuffle patterns, 16 registers: register
                             0x10 + 4n + m holds pattern n's sources of lanes 4m to
                             4m+3, lane 4m+j in bits 4j+3..4j; reset value is the
                             identity (0x3210, 0x7654, 0xBA98, 0xFEDC)
0x20     read     0          bundles taken, modulo 2^16
0x21     read     0          stream-in beats taken, modulo 2^16
0x22     read     0          stream-out beats sent, modulo 2^16
0x23     read     0          bit 0: the core holds the whole configuration
=======  =======  =========  =====================================================

Counters 0x20 to 0x22 restart from 0 at a core reset and keep counting through a ring reset.
Bit 0 of 0x23 is set at the end of each resend and cleared only by a reset. A single write on its
way to the core does not clear it. Unused bits of a register read 0 and are ignored on write. Other addresses read 0, and writes to
them, and to the read-only registers, are served and ignored.

The ring registers are the master copy. The core registers are 0x01, 0x02, 0x03 and 0x10 to 0x1F
(19 registers). The core holds a copy of them, sent across one register at a time after each write,
in address order from the last one sent, so no register waits behind repeated writes to another.
A served write reaches the core's copy within 1,200 ``core_clk`` cycles. Status registers 0x20 to
0x23 are copies that the core refreshes continuously, so a read returns a value at most 1 us old.
While the ring node sees the core in reset, status reads return 0. After a ring reset, status
reads may return 0 for up to 1 us after the release. A later read never returns an older value,
except across a reset or a wrap at 2^16.

Configuration is static: it is changed only while no bundle or stream is in flight. A bundle is in
flight until its last result has landed (Bundle timing), which takes later bundles, not cycles.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released synchronously inside.
Each must be held low for its minimum length: 16 ``core_clk`` cycles for ``core_rst_n`` and
4 ``ring_clk`` cycles for ``ring_rst_n``. A reset of one domain leaves the other running.

Core reset
~~~~~~~~~~

* It clears every control state of the core: the bundle pipeline and its valid bits, the
  operand registers of every unit (the store operand and shuffle source registers included), their
  result and pipeline registers, the CORDIC's busy state, the flag path, the
  stream-out queue, stream-in's pointer and tiles, and the core's copy of the configuration, which
  returns to the reset values and is marked incomplete.
* It keeps the register bank and both memories. Every write of a bundle taken earlier lands,
  whether or not later bundles follow it. The register bank and both memories may or may
  not take the writes of bundles taken in the two cycles before the assertion.
* ``bundle_ready``, ``s_axis_tready``, ``m_axis_tvalid`` and ``flag_valid`` are low from the
  assertion, asynchronously, so no transfer completes at the edge that first sees the reset. Every
  bundle, send and beat in flight is discarded. ``core_rst_n`` must also be the reset of the
  stream sink, since ``m_axis_tvalid`` falls without a handshake.
* After release, the ring node sends its whole register set to the core again. ``bundle_ready``
  and ``s_axis_tready`` stay low until the core holds all of it, so the first accepted bundle and
  beat see the programmed configuration. This takes at most 1,200 ``core_clk`` cycles after the
  release when no ring write arrives meanwhile.
* The ring node serves no write to a core register while it sees the core in reset. It sees the
  reset through a two-stage synchronizer, so a write taken more than three ``ring_clk`` periods
  after the assertion is refused, and a write taken earlier may be served or refused. A write taken
  at the fourth ``ring_clk`` edge after the release or later is served, and one taken at the first
  three may be served or refused. A served write is never lost, because the resend carries it to
  the core.

Ring reset
~~~~~~~~~~

* It sets every ring register to its reset value, clears the ring pipeline and the crossing, and
  drops any flit in flight. ``ring_out_valid`` is low from the assertion, asynchronously. Flits
  that arrive before the third ``ring_clk`` edge after the release are dropped.
* The core sees the crossing reset and marks its configuration copy incomplete.
  ``bundle_ready`` and ``s_axis_tready`` are low from the second ``core_clk`` edge after the
  assertion, so a bundle or beat can still be taken at the first two edges, and these complete
  normally. A MAC result that lands after the resend is read out with the reset value of 0x03.
* After release, the ring node sends its whole register set to the core, so the core's copy
  returns to the reset values, and stream-in starts again at ``in_base``.

Both resets together act as both. The crossing between the domains is reset as one unit by either,
so no write is lost or applied twice, whatever the order and timing of the two releases.

Requests that meet
------------------

==========================================================  =============================================
Case                                                        Outcome
==========================================================  =============================================
two lane units finish in one bundle                         each has its own result register
write move and a read of the same entry in one bundle       the read gets the old value
local store then load of the row in the next bundle         the load gets the stored data
16-bit stores to pixel 0 and pixel 1 of one row             both pixels are written
bundle shared store and stream-in beat to one row           undefined while stream-in owns the row
load of a row that stream-in is filling                     free order; use ``wait tile``
bundle load and stream-out read of the same bank            the bundle goes first; the beat waits
stream-out read and stream-in write in a free bank cycle    free order; neither is lost
send, then a store to the row within its next 7 sends       free order; the beat may show either
send, then a store after the eighth later send              the beat shows the row before the store
a CORDIC trigger while the CORDIC is busy                   dropped
a send while the queue is full                              cannot happen: ``bundle_ready`` falls first
two compares in consecutive bundles                         two ``flag_valid`` pulses, one cycle apart
==========================================================  =============================================
