=====
top-6
=====

The fifth run of ``grd_top`` (flow of commit 48bee5e), from synthesis to
GDS, its ECO and hand-off views, and ``make signoff``'s first run (record
signoff-1). Up to its clock tree it repeats top-5, and the tree feeds each
partition gate through eight buf_16 instead of ten (FLW-0976: 566 to 2,767 um
from the root). Top-6 was first built in a folder of its own with the number
of stages given on the command line, and its results were taken into the main
build once the script's default was set to eight; a stage's inputs are the
same either way.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - read by
   * - clock tree, after repair (63 + 257 hold buffers)
     - +0.034
     - +0.094
     - one corner a session, placement parasitics
   * - routed
     - -0.374
     - -0.036
     - one corner a session, flow's extraction
   * - before the ECO
     - -0.70
     - -0.04
     - both corners, sign-off's extraction
   * - after the ECO
     - +0.199
     - +0.053
     - one corner a session, flow's extraction

Global routing converged with no overflow and the detailed router ended with
no violation. The ECO read the sign-off command's extraction of the routed
layout: it sized 11 cells for setup, made one driver larger for its
capacitance limit (``place24734``, buf_1 to buf_4) and put 29 delay cells at
hold endpoints; the router then ended with no violation again. The layout
holds 63,858 standard cells (1,072,430 um2).

Clocks on the routed layout (``make clock-report`` before the ECO, slow
corner): ``core_clk`` 3.540 ns of insertion and 0.786 ns of skew (0.955 with
ten stages, top-5), ``sample_clk`` 3.176 ns of insertion against 2.7, the
others within their budgets.
