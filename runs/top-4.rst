=====
top-4
=====

The third run of ``grd_top`` on partition-2's routed views (flow of commit
8005a45 for the clock tree, and of the commit that adds this record for
routing), continued from top-3's placement, which it shares.

Clock tree and repair
=====================

Top-3 showed that the partitions' clocks arrived late: each partition clock
gate hung on a leaf of the register tree, whose buffer took 0.50 ns (fast) to
reach it, the gate itself took 0.38 ns to drive the partition's clock pin, and
the partition adds 0.65 to 0.75 ns (fast) and 1.39 to 1.64 ns (slow) of its own
(from its timing views). One-corner sessions on top-3's tree read the
partitions' clock pins at 3.64 to 4.20 ns (slow) against a mean of 2.91 ns for
the top's registers, and the worst hold misses at the fast corner, -0.57 ns,
were all at partition inputs.

This run holds the four gates off the tree and, once it is built, feeds each
from the nearest buffer of the trunk (the root and its first-level chains)
through buf_16 repeaters at most 150 um apart, with a buf_8 between gate and
partition:

.. list-table::
   :header-rows: 1

   * - partition
     - fed from
     - distance (um)
     - repeaters
   * - 0
     - ``clkbuf_1_0_8_core_clk``
     - 670
     - 4
   * - 1
     - ``clkbuf_1_0_1_core_clk``
     - 270
     - 1
   * - 2
     - ``clkbuf_1_1_8_core_clk``
     - 208
     - 1
   * - 3
     - ``clkbuf_1_1_8_core_clk``
     - 1,549
     - 10

Repair after the tree runs in two sessions. The flow's own session, with the
slow and fast corners, repairs setup and the hold of every path that neither
starts nor ends on ``ctrl_clk`` (778 hold buffers). A second session with the
fast corner alone repairs hold on the paths to and from ``ctrl_clk`` (323
buffers), since with two corners loaded the divided clock's latency mixes them
(top-3). A first try that repaired every hold path in the fast session put
four delay cells on a weight bank adder whose slow setup it could not see, and
lost 1.8 ns of setup there (``u_weight_bank3/result[30]``); it was replaced.

After repair, read with one corner loaded at a time and parasitics estimated
from placement:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - slow
     - +0.016
     - +0.102
   * - fast
     - +4.391
     - +0.098

Routing
=======

The first global routing of the top did not converge: after 30 extra
iterations it dropped the sample clock's non-default rule and began again, and
it was stopped. A separate global routing of the same database, stopped after
three iterations with the overflow allowed, showed 458 overflowing edges
(Metal3 253, Metal5 183, TopMetal2 17) in two places:

- Across partition 1 at about y = 1,350 um, one net: repair at placement had
  put a repeater (``wire29613``) halfway down the channel between partitions
  0 and 1 and its load (``place27038``) in the middle channel, at Steiner
  points that do not know the partitions. No route joins two channels below
  the strip. The route stage now moves such cells up to the strip above their
  channel (two cells) and blocks placement in the outer channels above the
  south margin's reach.
- In the strip under the western weight SRAMs, horizontal demand one or two
  tracks over the capacity left by the partition's layer adjustments (0.65 on
  Metal2, 0.5 on Metal3). The top now routes with 0.5 and 0.3; set only in
  FASTROUTE_TCL, they had no effect, since the flow reads that file at the
  floorplan, so they are set before global routing.

With both, global routing ended with no overflow (25.2% of the resources
used). The repair that the flow runs after global routing then put 78
repeaters on long nets, seven of which fell over the partitions where no row
lies within the legalizer's reach (DPL-0036), and the stage stopped. The route
stage now leaves that repair out (SKIP_INCREMENTAL_REPAIR), and what it would
have mended (20 slew, 36 capacitance and 4 fanout violations, read with
global-route parasitics) is left to the routed layout.

Routed layout
=============

The route stage was then run again from the same clock tree (commit 0f52ea7,
eight threads). Global routing converged with no overflow (25.2% of the
resources used), antenna repair at global routing went from 301 to 0
violations, and the detailed router ended with no violation after its
antenna round, in 15 minutes. Finish wrote the layout with 63,878 cells
(1,072,530 um2), 140,097 fill cells and 929 antenna diodes.

Read with one corner loaded at a time and the extracted parasitics
(``make top-finish``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - slow
     - +0.053
     - -0.095
     - -0.152
   * - fast
     - +5.054
     - -0.095
     - -0.336

Every hold miss is at a partition input: 13 pins at the fast corner, from
-0.096 ns at ``u_partition3/acc_addr[30]`` (its capture clock runs through
the ten feed buffers of partition 3) to 0, and 2 at the slow corner. The same
reads found what the flow's own repair had not mended:

- 65 electrical misses at the slow corner. The worst, up to 8.7 ns of slew
  against 2.5 ns, are on the ``scan_mode`` net and the reset bypass gates
  behind it: under the functional case analysis the net is a constant, and
  repair leaves it alone. The partition diodes of the south-edge scan pins
  stood at the strip, 2 mm from their pins, and drew those nets up the
  channels. The diodes also took nets into several partitions over the
  fanout limit of 8 (up to 12), and the four clock leaves that the weight
  SRAMs hang on reached a fanout of 10 and 11.
- Slew of up to 1.07 ns at four data inputs of weight SRAM 0 (limit
  0.595 ns), and 70 fF on one of its outputs (limit 64 fF).
- In shift mode, hold misses of up to -1.4 ns (slow) at the control flops
  behind the AXI inputs: the shift constraints timed those ports against the
  mean arrival of ``core_clk``, while the control flops are clocked through
  the clock mux and the control tree, 1.8 ns later.

These are the causes that top-5 answers. No GDS or sign-off run was made of
this layout.
