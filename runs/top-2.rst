=====
top-2
=====

The first run of ``grd_top`` on the routed partition's views (partition-2),
from synthesis through the clock tree (flow of commit 4ce95db), stopped during
global routing. It decided that the stock clock tree cannot be used at the
top as it stands.

Placement met setup with +0.302 ns and TNS 0 at 59,721 cells (965,542 um2).
The clock tree hung each weight SRAM on the leaf net of the flop nearest it
among those that take its read data (``top_post_cts.tcl``), as planned. After
the tree the figures were:

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree, after repair
   * - setup WNS (ns)
     - +0.302
     - -3.134
   * - setup TNS (ns)
     - 0
     - -10.5
   * - hold WNS (ns)
     - -0.337 (ideal clocks)
     - -6.141
   * - hold TNS (ns)
     - -12.7 (ideal clocks)
     - -6,453
   * - hold buffers
     -
     - 101, repair stopped (RSZ-0064)

The partitions' clock gates are the sinks of the tree builder's macro tree,
and each partition's gated clock net has a single sink, which the builder
skips. To match the register tree it padded each gate's input with 35 delay
buffers (``delaybuf_0_core_clk`` to ``delaybuf_35_core_clk``, 1.6 ns at the
fast corner), not knowing the partition's own insertion behind the gate
(0.80 ns fast, 1.83 ns slow, from partition-2's sign-off). The partitions'
flops were therefore clocked about 1 ns after the top's registers that feed
them. A report on the tree showed, at the fast corner with placement
parasitics::

    2.302 ^ u_partition3/core_clk (grd_partition)
    0.609   library hold time
   -1.087   slack (VIOLATED)   to u_partition3/acc_sample[14]

The run was stopped in global routing, since routing a top with 6 ns of hold
violations decides nothing. The next run builds the tree with
``-no_insertion_delay``, so that the gates are tapped early and the gate and
the partition's insertion together come close to the top's register latency.
Not run: routing, GDS and sign-off of the top.
