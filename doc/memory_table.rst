Memory table
============

The architecture was planned on a 256x128 macro, two in each partition and four at the top. The
current memory release withdraws that shape, so each assumed macro is built from two
fakeram_256x64 of the same depth. The row width and the depth are unchanged, and the bank select
stays one 2:1 multiplexer on row bit 8.

We time every replacement at its pins on the routed layout. Setup is checked at the slow corner
(SS) and hold at the fast corner (FF), for the paths from ``rd_out`` to the first flops and for
the paths into ``addr_in``, ``wd_in``, ``we_in`` and ``ce_in``. The macro has a typical view
alone, which the constraints derate by 10%, so every slack below is an estimate.

Mapping
-------

An assumed macro is named by its bank and the bits of the row that it held. In the shared memory,
slice p holds bits 64p+63 to 64p.

=========  ===============  ==========================================  ==========================
Level      Assumed          Replacements                                Organisation
=========  ===============  ==========================================  ==========================
partition  bank0[127:0]     ``u_local_mem/u_bank0_half0/u_macro``,      row bit 8 = 0, pixel 0
                            ``u_local_mem/u_bank0_half1/u_macro``       and pixel 1 of all lanes
partition  bank1[127:0]     ``u_local_mem/u_bank1_half0/u_macro``,      row bit 8 = 1, pixel 0
                            ``u_local_mem/u_bank1_half1/u_macro``       and pixel 1 of all lanes
top        bank0[127:0]     ``u_shared_mem/u_bank0_slice0/u_macro``,    row bit 8 = 0, slices 0
                            ``u_shared_mem/u_bank0_slice1/u_macro``     and 1
top        bank0[255:128]   ``u_shared_mem/u_bank0_slice2/u_macro``,    row bit 8 = 0, slices 2
                            ``u_shared_mem/u_bank0_slice3/u_macro``     and 3
top        bank1[127:0]     ``u_shared_mem/u_bank1_slice0/u_macro``,    row bit 8 = 1, slices 0
                            ``u_shared_mem/u_bank1_slice1/u_macro``     and 1
top        bank1[255:128]   ``u_shared_mem/u_bank1_slice2/u_macro``,    row bit 8 = 1, slices 2
                            ``u_shared_mem/u_bank1_slice3/u_macro``     and 3
=========  ===============  ==========================================  ==========================

Slack
-----

The partition figures come from the sign-off run in ``build/signoff/vla_partition`` on the routed
partition of commit 4f8266d, whose partition RTL and constraints match the inputs that the run
recorded. Slacks are in ps.

=================================  =============  ============  ============  ==============
Replacement                        rd_out setup   rd_out hold   input hold    input setup
                                   (SS)           (FF)          (FF)          (SS)
=================================  =============  ============  ============  ==============
``u_local_mem/u_bank0_half0``      614.6          199.9         16.7          461.8
``u_local_mem/u_bank0_half1``      652.1          193.7         17.4          465.9
``u_local_mem/u_bank1_half0``      614.5          197.3         16.6          461.8
``u_local_mem/u_bank1_half1``      652.0          191.2         18.5          469.2
=================================  =============  ============  ============  ==============

The tightest figure is hold into the macro inputs, where the write data registers beside the
macros (``write_half0``, ``write_half1``) meet the macro's 50 ps hold time with about 17 ps to
spare. The read data leaves the macro about 240 ps after its clock at SS and passes the bank select
to the load registers (``load_pixel0``, ``load_pixel1``) with more than 600 ps left.

The top's shared memory, from its whole sign-off run at commit 2e55636 (``make
memory-table-top``), in ps and estimates for the same reason:

=====================================  ================  ==============  ================
Replacement                            rd_out setup SS   rd_out hold FF  input hold FF
=====================================  ================  ==============  ================
u_shared_mem/u_bank0_slice0            554.1             162.4           34.1
u_shared_mem/u_bank0_slice1            563.6             153.4           33.3
u_shared_mem/u_bank0_slice2            589.4             179.7           35.8
u_shared_mem/u_bank0_slice3            605.3             175.8           15.7
u_shared_mem/u_bank1_slice0            555.4             159.7           36.1
u_shared_mem/u_bank1_slice1            562.7             151.7           32.6
u_shared_mem/u_bank1_slice2            588.1             178.9           25.0
u_shared_mem/u_bank1_slice3            605.6             173.2           13.3
=====================================  ================  ==============  ================

The read data reach the stream-out beat and skid registers and the shared load register with more
than 550 ps to spare. The tightest figure is again hold into the macro, 13.3 ps after the 50 ps
hold time, on the store data that come from partition ``u_part_se``.

Method
------

``scripts/memory_table.tcl`` runs in OpenSTA, one level and one corner a session:

.. code-block:: sh

   LEVEL=vla_partition CORNER=slow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
       sta -no_init -no_splash -exit scripts/memory_table.tcl

It reads the first library by date of each R, L and SL group at the corner, the macro's
``fakeram_256x64.lib`` (and, at the top, the partition's own view of the corner), then
``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef`` of the sign-off run.
``SIGNOFF_RUN`` names another run folder. The func SDC is read with ``clock_tree_built`` set, so
the port budgets follow the tree, and clocks are propagated. The script exits with 1 and a message
when a file is missing or empty, when a loaded net has no parasitics, when the level does not hold
its 4 or 8 macros, or when a macro has no path to report.

Each macro gives one tab-separated line:

======  =====================================================
Field   Content
======  =====================================================
1       ``macro``
2       level
3       corner (``SS`` or ``FF``)
4       check (``setup`` at SS, ``hold`` at FF)
5       instance, as named in the netlist
6       assumed macro
7       worst slack from ``rd_out``, ps
8       endpoint of that path
9       worst slack into the macro inputs, ps
10      startpoint of that path
======  =====================================================

A last ``design`` line gives the worst slack of the whole level for the same check. For the
partition it read 15.7 ps setup at SS and 11.3 ps hold at FF, against 16.1 and 11.3 ps in the
sign-off run. The sign-off run reads the layout database in place of the netlist and its own copy
of the SEQ libraries, whose clock gates lack the ``when`` conditions. We did not trace which of
the two gives the 0.4 ps.

Not checked
-----------

* Paths through a partition into the shared memory, which the top times by the partition's
  Liberty view.
* The macro at SS or FF. Its typical view serves both corners with the 10% derate.
