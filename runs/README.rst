====
Runs
====

Each run is named by level and number. Slack is at the slow corner for setup
and at the fast corner for hold, with OCV and uncertainty, in ns. Before the
clock tree, hold is read with ideal clocks and is not a result. Area is the
standard-cell area. Figures of ``grd_top`` rest on the partition's timing views
from its clock tree and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - partition-1
     - ea4d5f3
     - placement
     - +0.19
     - 0
     - -0.05 (ideal)
     - 0
     -
     - 281,644
     - `partition-1 <partition-1.rst>`_
   * - partition-1
     - ea4d5f3
     - clock tree
     - +0.026
     - 0
     - repaired
     -
     -
     - 301,718
     -
   * - partition-1
     - ea4d5f3
     - global route
     - +0.002
     - 0
     - +0.103
     - 0
     -
     - 303,192
     -
   * - partition-1
     - ea4d5f3
     - GDS, sign-off
     - +0.678
     - 0
     - -0.009
     - 0
     - 0 (router)
     - 303,420
     -
   * - partition-2
     - fa00e59
     - placement
     - +0.142
     - 0
     - -0.065 (ideal)
     - 0
     -
     - 282,540
     - `partition-2 <partition-2.rst>`_
   * - partition-2
     - fa00e59
     - GDS, sign-off
     - +0.730
     - 0
     - -0.018
     - 0
     - 0 (router)
     - 306,664
     -
   * - top-1
     - 5f2f580
     - placement
     - +1.124
     - 0
     - -0.372 (ideal)
     -
     -
     - 957,965
     - `top-1 <top-1.rst>`_
   * - top-2
     - 4ce95db
     - placement
     - +0.302
     - 0
     - -0.337 (ideal)
     -
     -
     - 965,542
     - `top-2 <top-2.rst>`_
   * - top-2
     - 4ce95db
     - clock tree
     - -3.134
     - -10.5
     - -6.141
     -
     -
     - 1,044,970
     -
   * - top-3
     - bbaa35d
     - placement
     - +0.30
     - 0
     -
     -
     -
     -
     - `top-3 <top-3.rst>`_
   * - top-3
     - bbaa35d
     - clock tree, repair stopped
     -
     -
     - -3.873 (before repair)
     -
     -
     -
     -
   * - partition-3
     - 0f52ea7
     - GDS after ECO, sign-off
     - +0.392
     - 0
     - +0.028
     - 0
     - 0
     - 306,762
     - `partition-3 <partition-3.rst>`_
   * - top-4
     - 8005a45, 0f52ea7
     - routed, one-corner reads
     - +0.053
     - 0
     - -0.095
     - 0
     - 0 (router)
     - 1,072,530
     - `top-4 <top-4.rst>`_
   * - top-5
     - 5b262b3, ea880da
     - GDS after ECO, sign-off
     - -0.195
     - -0.471
     - -0.015
     - 0
     - not run to the end
     - 1,073,650
     - `top-5 <top-5.rst>`_
   * - top-6
     - 48bee5e
     - GDS after ECO, sign-off (signoff-1)
     - +0.051
     - 0
     - +0.041
     - 0
     - 0
     - 1,072,430
     - `top-6 <top-6.rst>`_, `signoff-1 <signoff-1.rst>`_
   * - top-8
     - 1ab48df
     - GDS after ECO, SIGNOFF PASS
     - +0.113
     - 0
     - +0.042
     - 0
     - 0
     - 1,072,610
     - `top-8 <top-8.rst>`_
   * - stop-restart-1
     - 1ab48df, 0f52ea7
     - final netlists of top-8 and partition-3, bench ``stop_restart`` seeds 1 to 3 pass (zero delay)
     -
     -
     -
     -
     -
     -
     - `stop-restart-1 <stop-restart-1.rst>`_
   * - antenna-1
     - e12c4b9
     - strict antenna deck on the GDS of partition-3 and top-8
     -
     -
     -
     -
     - antenna: 3 nets over 220 (2 in each partition copy, 1 in the top), 3 within
     -
     - `antenna-1 <antenna-1.rst>`_
   * - signoff-2
     - c08a204
     - ``make signoff`` from an empty ``build/``: partition-3 and top-8 again, bit for bit; both levels SIGNOFF PASS, clock report failed on ``sample_clk``
     - +0.113
     - 0
     - +0.042
     - 0
     - 0
     - 1,072,610
     - `signoff-2 <signoff-2.rst>`_
   * - partition-4
     - cec4bce
     - GDS after ECO, SIGNOFF PASS (in signoff-3)
     - +0.313
     - 0
     - +0.030
     - 0
     - 0
     - 307,272
     - `top-9 <top-9.rst>`_
   * - top-9
     - cec4bce
     - GDS after ECO, SIGNOFF FAIL (signoff-3): trunk nets open, fanout, shift port skew, setup
     - -0.027
     - -0.032
     - +0.049
     - 0
     - 14
     - 1,063,111
     - `top-9 <top-9.rst>`_
   * - top-10
     - fc91b34, 1450695
     - GDS after ECO, SIGNOFF PASS (signoff-4); clock report missed the core and control flops together (0.920 ns against 0.8)
     - +0.160
     - 0
     - +0.016
     - 0
     - 0
     - 1,061,377
     - `top-10 <top-10.rst>`_
   * - signoff-3
     - cec4bce
     - ``make signoff`` from an empty ``build/``: partition-4 PASS, top-9 FAIL; strict antenna deck pass, stop-restart pass
     - -0.027
     - -0.032
     - +0.049
     - 0
     - 14
     - 1,063,111
     - `signoff-3 <signoff-3.rst>`_
   * - signoff-4
     - fc91b34, 1450695
     - ``make signoff`` from an empty ``build/``, finished at 1450695: both levels SIGNOFF PASS, release runs; every script passes but the clock report
     - +0.160
     - 0
     - +0.016
     - 0
     - 0
     - 1,061,377
     - `signoff-4 <signoff-4.rst>`_
   * - stop-restart-2
     - 1450695
     - final netlists of top-10 and partition-4, bench ``stop_restart`` seeds 1 to 3 pass (zero delay)
     -
     -
     -
     -
     -
     -
     - `stop-restart-2 <stop-restart-2.rst>`_
   * - top-11
     - 705ccfb
     - GDS after ECO, SIGNOFF PASS (signoff-5); every script passes, core and control flops together 0.725 ns against 0.8
     - +0.129
     - 0
     - +0.051
     - 0
     - 0
     - 1,061,745
     - `top-11 <top-11.rst>`_
   * - signoff-5
     - 705ccfb
     - ``make signoff`` from an empty ``build/`` in one run: both levels SIGNOFF PASS, every script passes; release runs
     - +0.129
     - 0
     - +0.051
     - 0
     - 0
     - 1,061,745
     - `signoff-5 <signoff-5.rst>`_
   * - partition-5
     - 9c665be
     - GDS after ECO with spare cells, SIGNOFF PASS (signoff-6); bench of its own
     - +0.457
     - 0
     - +0.030
     - 0
     - 0
     - 318,438
     - `signoff-6 <signoff-6.rst>`_
   * - top-12
     - 9c665be
     - GDS after ECO with spare cells, on views at their own corners, SIGNOFF PASS (signoff-6); clock report missed the core and control flops together (1.268 ns against 0.8)
     - +0.248
     - 0
     - +0.052
     - 0
     - 0
     - 1,091,004
     - `signoff-6 <signoff-6.rst>`_
   * - signoff-6
     - 9c665be
     - ``make signoff`` from an empty ``build/``: both levels SIGNOFF PASS, release runs pass; clock report FAIL, every other script passes
     - +0.248
     - 0
     - +0.052
     - 0
     - 0
     - 1,091,004
     - `signoff-6 <signoff-6.rst>`_
   * - top-13
     - 378bce3
     - development build 6 on signoff-6's partition and placement, control clock taps: clock report pass (window 0.778 ns against 0.8); sign-off checks pass but DRC, not finished
     - see record
     - 0
     - see record
     - 0
     - 0
     - see record
     - `top-13 <top-13.rst>`_
   * - signoff-7
     - 074c745
     - ``make signoff`` from an empty ``build/`` after the sample FIFO write hold: partition SIGNOFF PASS (figures equal partition-5's), release run passes; top SIGNOFF FAIL, divider port skew in shift 1.210 ns against 1.2 and two Metal3 spacing markers at the clock pins
     - +0.260
     - 0
     - +0.041
     - 0
     - 2
     - 1,105,800
     - `signoff-7 <signoff-7.rst>`_
   * - top-14
     - 432c5e9
     - development build of the ECO with a buffer at the divider's clock pin, on signoff-7's layout: clocks 28 of 28 (port skew 1.100 ns), every sign-off check up to LVS passes, DRC stopped
     - +0.262
     - 0
     - +0.041
     - 0
     - not judged
     - see record
     - `top-14 <top-14.rst>`_
   * - signoff-8
     - de561f3
     - ``make signoff`` from an empty ``build/`` with the divider buffer and the free tracks at the clock pins: partition SIGNOFF PASS, release run passes; top SIGNOFF FAIL: divider port skew 1.274 ns, slew 2.538 ns at a partition output's loads, LVS and levels from the recipe's order, DRC killed; clock report FAIL (core clock skew 0.853 ns)
     - +0.095
     - 0
     - +0.023
     - 0
     - not judged
     - 1,095,001
     - `signoff-8 <signoff-8.rst>`_
   * - top-15
     - 8735b41
     - development build of the ECO on signoff-8's layout: partition output buffers, longer clock feeds for partitions 1 and 2, two buffers at the divider; clock report pass (0.644 ns, window 0.702 ns), sign-off parasitics, slack, clocks, electrical and corners pass; DRC afterwards finds no marker
     - +0.095
     - 0
     - +0.023
     - 0
     - not judged
     - see record
     - `top-15 <top-15.rst>`_
   * - signoff-9
     - 4176422
     - ``make signoff`` from an empty ``build/`` with the ECO of 8735b41 and the recipe order of 2e3f4e1: both levels SIGNOFF PASS (29 and 30 checks), release runs pass (release 1.3), every project script passes (clock report 0.644 ns, window 0.702 ns; hand-off pass); the databases equal signoff-8's and top-15's
     - +0.095
     - 0
     - +0.023
     - 0
     - 0
     - 1,095,132
     - `signoff-9 <signoff-9.rst>`_

Records without a row: `flat-1 <flat-1.rst>`_ and `flat-2 <flat-2.rst>`_
(flat timing and clock reports across both levels), `scan-1 <scan-1.rst>`_.
From top-5 on, slack in this table is the sign-off command's.
