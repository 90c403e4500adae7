=========
signoff-6
=========

The run behind release 1.2: partition-5 and top-12. ``make signoff`` of
commit 9c665be ran once on a clean clone with an empty ``build/``, started at
08:00:32 UTC, on a machine shared with development builds and a CI run.
``signoff run --release`` then ran on each level in the same checkout.

.. list-table::
   :header-rows: 1

   * - step
     - result, wall time
   * - flow, both levels to views (stage time stamps)
     - partition 20 min, top 80 min (route 33 min, ECO 19 min)
   * - ``signoff run`` on ``grd_partition``
     - ``SIGNOFF PASS grd_partition: 29 passed``, 699 s; setup +0.457 ns,
       hold +0.030 ns, IR 0.053%, 21,825 placed cells, 33.7 mW on its own bench
   * - ``signoff run`` on ``grd_top``
     - ``SIGNOFF PASS grd_top: 30 passed``, 3,995 s; setup +0.248 ns, hold
       +0.052 ns, 208.9 mW
   * - ``signoff run --release``
     - ``SIGNOFF PASS grd_partition: 30 passed``; ``SIGNOFF PASS grd_top: 31 passed``
   * - IR sum, flat timing, scan shift, four-state, stop-restart, hand-off, GDS structures
     - pass (0, 305, 134, 77, 806, 118, 17 s)
   * - clock report
     - **FAIL**, 140 s: core and control flops together 1.268 ns at the slow
       corner against 0.8 (0.725 in signoff-5); fast 0.665 ns
   * - strict antenna deck
     - pass, 6,291 s

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-5
     - signoff-6
   * - partition placed cells, cell area
     - 21,207, 307,272 um2
     - 21,825, 318,438 um2
   * - partition setup, hold
     - +0.313, +0.030 ns
     - +0.457, +0.030 ns
   * - top setup, hold
     - +0.129, +0.051 ns
     - +0.248, +0.052 ns
   * - power
     - 221.2 mW
     - 208.9 mW (partitions from their own bench)
   * - core_clk insertion, skew (slow)
     - 3.255, 0.573 ns
     - 3.265, 0.462 ns
   * - ctrl_clk from divider (slow)
     - 1.109, 0.079 ns
     - 1.618, 0.313 ns
   * - core and control together (slow)
     - 0.725 ns
     - 1.268 ns

The control tree's regression was not traced in this run; it is the open
item in ``signoff/pending``. The GDS structure tables and the view
comparisons were written to ``build/gds_structures`` and ``build/view_timing``
and are not copied here.
