Sustained workload
==================

The sustained workload is a Sobel gradient with its magnitude and orientation taken through the
CORDIC. Tiles of 12-bit pixels stream in on ``s_axis``, every output row is stored to the shared
memory and sent, and the bench checks each beat on ``m_axis`` against the reference model. The
kernel is built by ``model/kernels.py`` and its case files by ``model/gen_cases.py``.

Kernel
------

Lane c holds column c of a 16-pixel tile row, so a shared load brings in one image row and a
shuffle reaches the neighbouring columns. Columns wrap at the tile edge (lane 15 sees lane 0 as its
right neighbour), and the model does the same. For output row r we use the separable form:

* ``u(r) = p(r) + p(r+1)``, kept for one row so that ``s = u(r-1) + u(r)`` costs one add
* ``t = p(r+1) - p(r-1)``
* ``d(c) = s(c) - s(c-2)``, and ``Gx(c) = d(c+1)`` arrives by shuffling d one lane down
* ``Gy = t(c-1) + 2 t(c) + t(c+1)`` on the MAC in three operations
* ``(magnitude, angle) = CORDIC(Gx, Gy)``

Taking Gx from a shuffled difference is what lets one ALU operation per bundle cover the row. Both
neighbours of s would otherwise have to sit in the two ALU operands at once, and a shuffle result is
visible for only one bundle when a shuffle runs in every bundle.

Every result goes straight from its result register into the next operand. The bank is written
only for values that a later bundle reads again.

=========  ====================================================
Register   Content
=========  ====================================================
r1 to r3   the last three input rows p(r-1), p(r) and p(r+1), by row number modulo 3
r4         u of the previous row
r5         t
r6         s
=========  ====================================================

Slot table
----------

Group g loads input row g+2 in its first bundle and produces output row g+1. Groups start every
four bundles, so each slot below carries operations of several groups at once. The offset in
parentheses counts bundles from the group's load.

====  =================  ================  ==================  =====================  =========  ==================  ============
Slot  ALU                Bank write        Shuffle             MAC                    CORDIC     Shared memory       Bank reads
====  =================  ================  ==================  =====================  =========  ==================  ============
0     t = load - p(r-1)  p(r+1) <- load    d, pattern 1 (12)   acc += shuffle x 1     trigger    load row r+1 (0)    p(r-1)
      (4)                (4)                                   (12)                   (16)
1     s = u + r4 (5)     r4 <- u (5)       r5, pattern 1 (9)   acc = shuffle x 1 (9)             store and send      r4, r5
                                                                                                 magnitude (25)
2     d = r6 - shuffle   r5 <- t (6)       t, pattern 15 (6)   acc += r5 x 2 (10)                store and send      r6, r5
      (10)                                                                                       angle (26)
3     u = p(r) + load    r6 <- s (7)       s, pattern 14 (7)                          x (15)     wait or release     p(r)
      (3)                                                                                        tile
====  =================  ================  ==================  =====================  =========  ==================  ============

The store operand register takes the magnitude at offset 24 and the angle at offset 25. A store
writes the operand as it was before its own bundle's moves, so the angle move and the magnitude
store share a bundle.

Every bundle has one ALU operation, one shuffle and one bank write, and at most two bank reads. Each
lane triggers its CORDIC once per four bundles, the rate at which it accepts a vector, so the sixteen
lanes deliver four magnitude and angle pairs per bundle. At one bundle per cycle this is the
target of one bundle, one shuffle and four results per cycle.

Memory and streams
------------------

Input tiles of 64 rows fill rows 0 to 191 (``in_base`` 0, ``in_limit`` 191), which are in bank 0.
Magnitude rows take rows 256 to 287 in bank 1 and angle rows take rows 192 to 223 in bank 0, each
used in turn. A row is stored again only 32 groups after its send, by which time its beat has left
the queue.

Per four bundles the kernel makes one load and one store in bank 0 and one store in bank 1. The
streams need one stream-in write in bank 0 and one stream-out read in each bank, so the rate holds
only if each bank's free cycles can serve the streams separately.

The kernel waits for a tile in the slot-3 bundle before the tile's first row is loaded, and
releases it in the slot-3 bundle three bundles after its last row is loaded. A wait can hold the
link for a cycle, so the bench measures over the bundles between two tile waits.

Measurement
-----------

The ``workload`` run streams six tiles with ``s_axis_tvalid`` and ``m_axis_tready`` high
throughout and adds no stall slots. Its window runs from the bundle after the wait for the third
tile to the wait for the fourth, which is 256 bundles. It prints:

* ``FIGURE bundles_per_cycle``, the bundles taken in the window over the cycles between the first
  and the last T0 edge
* ``FIGURE shuffles_per_cycle``, the shuffle triggers among those bundles over the same cycles
* ``FIGURE results_per_cycle``, eight pairs per result beat, over the cycles between the delivery
  on ``m_axis`` of the window's first beat and of the first beat after it

The run's activity also serves for the power analysis.
