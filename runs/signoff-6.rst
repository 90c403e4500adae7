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
     - pass (about 21 min, see below)

.. list-table:: Wall time of each step, from the time stamps of the run's log
   :header-rows: 1

   * - step
     - started (UTC)
     - ended
     - wall time
   * - ``grd_partition`` flow: synthesis to views after the ECO
     - 08:00:32
     - 08:21:23
     - 20 min 51 s (route 605 s, ECO 324 s, place 119 s)
   * - ``grd_top`` flow: synthesis to views after the ECO
     - 08:21:23
     - 09:41:11
     - 79 min 48 s (route 2,008 s, ECO 1,131 s, place 720 s, finish 271 s, views 239 s, CTS 208 s, synthesis 156 s)
   * - ``signoff run`` on ``grd_partition``
     - 09:41:11
     - 09:52:48
     - 699 s
   * - ``signoff run`` on ``grd_top``
     - 09:52:50
     - 10:59:16
     - 3,995 s
   * - IR sum, flat timing, clock report, scan shift, four-state, stop-restart, hand-off, GDS structures, one after the other
     - 10:59:25
     - 11:26:02
     - 26 min 37 s (stop-restart 806 s, flat timing 305 s)
   * - strict antenna deck, beside the sign-off steps
     - 09:41:11
     - 10:02:33 (last write of its log)
     - about 21 min; the 6,291 s of ``summary.txt`` run to the wait at the end of the recipe
   * - ``make signoff`` in all
     - 08:00:32
     - 11:26:02
     - 3 h 25 min 30 s
   * - ``signoff run --release``, ``grd_top`` after its record run
     - after 10:59:16
     - 11:31:35
     - at most 32 min 19 s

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

The control tree's regression was not traced in this run. Read afterwards
from top-12's databases: after global placement 150 of the 256 ``kernel_x``
registers stood at x = 854 to 1,700 um, next to the kernel unit's read
multiplexer, while the rest of the control registers stood at 1,750 to
3,037 um (on the build of 164cdae, with the views of release 1.1 and no spare
cells, they had spanned 1,769 to 2,940 um). The tree builder's H-tree over
the control sinks then covered 2,014 by 482 um against 1,104 by 560 um, and
its insertion grew by about 0.5 ns. The attempts at a fix are in record
top-13.

The structures of both GDS files, with their references and placements, are
in ``gds-structures-signoff-6/`` (``grd_top.rst``, ``grd_partition.rst``):
the SRAM ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` is defined once in the top's
GDS and placed 20 times, four at the top and four in each partition. The
timing views against flat timing at the slow, typical and fast corners are in
``view-timing-signoff-6.txt``, from a development build whose final databases
and partition views have the same MD5 as this run's.
