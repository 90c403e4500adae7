======
top-11
======

Top-11 is the third layout built for the shared window of the core and
control flops. It starts from top-10's placement, which is the same bit for
bit, and changes the tree after the builder (commit 705ccfb) and the ECO's
slew read. It was built from the clock tree stage to GDS in the checkout of
signoff-4, whose stamps skipped every earlier stage of both levels, and
judged with ``signoff run --only timing``, the clock report and flat timing.
Run signoff-5 then rebuilt it from an empty ``build/`` at commit 705ccfb: its
databases at the clock tree stage and after the ECO have the same MD5 as
this build's, and its GDS differs only in the time stamps of the library and
structure records. The figures below are signoff-5's.

Cause
=====

On top-10's layout the window was set by one register at each edge. The
latest control flop came 3.639 ns after the ``core_clk`` port (slow), and the
earliest core flop 2.720 ns, 0.08 ns before the next one::

    core_clk+ctrl_clk  slow  from core_clk  insertion  3.639 ns  skew  0.920 ns target  0.8 FAIL
        skew between u_pixel_fifo/storage[25][8]$_DFFE_PP_/CLK (2.720) and u_regs/a_start[22]$_DFFE_PN0P_/CLK (3.639)

The early register hangs on ``clknet_7_103_0_core_clk``, a branch net that
also drives four tree buffers, so it skips the leaf level of about 0.1 ns.
The builder left six such registers in the core and control trees. The
feed chain to the divider measured 0.102 ns a stage at the slow corner after
routing, not the 70 ps that top-10 assumed.

Fix
===

- Each register of ``core_clk`` or ``ctrl_clk`` on a branch net gets a
  leaf buffer of its own, of the branch driver's kind, placed on the
  register (``FLW-0979``, six registers).
- The divider feed has fifteen stages instead of sixteen, so the divider and
  the control flops arrive 0.10 ns earlier. Expected at the slow corner:
  control flops ending at 3.537 ns, the window at 0.739 ns with the early
  register moved, and the divider's port skew in ``shift`` at 1.07 ns
  against 1.2.

The first ECO of this layout failed sign-off's slew check by 0.02 ns::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst place24443/A 2.528 ns (at most 2.507),
                                    _094581_/Y 2.525 ns (at most 2.507)

The ECO had read that net at 2.306 ns, before it upsized the load
``place24443`` from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` for setup, and the
rerouted net then carried 0.18 pF against 0.16. The ECO now reads slew
against 2.25 ns, 10% under the cells' limit, and found seven drivers instead
of four. The ``sg13g2_nand3_1`` got a buffer behind it that takes its load.

Result
======

.. list-table:: Slow corner unless marked, final layout with sign-off's extraction
   :header-rows: 1

   * - figure
     - top-10
     - top-11
     - budget
   * - core and control flops together
     - 0.920 ns
     - 0.725 ns
     - 0.8 ns
   * - same, fast
     - 0.411 ns
     - 0.381 ns
     - 0.8 ns
   * - earliest core flop
     - 2.720 ns
     - 2.789 ns
     -
   * - control flops from the ``core_clk`` port
     - 3.448 to 3.639 ns
     - 3.435 to 3.513 ns
     -
   * - ``core_clk`` insertion, skew
     - 3.325, 0.646 ns
     - 3.255, 0.573 ns
     - 5.1, 0.8 ns
   * - ``ctrl_clk`` from the divider, skew
     - 1.121, 0.191 ns
     - 1.109, 0.079 ns
     - 2.7, 0.5 ns
   * - ``sample_clk`` insertion, skew
     - 2.154, 0.427 ns
     - 2.253, 0.413 ns
     - 2.7, 0.6 ns
   * - divider's port skew, ``shift``
     - 0.970 ns
     - 1.068 ns
     - 1.2 ns
   * - sign-off setup, hold (fast)
     - +0.160, +0.016 ns
     - +0.129, +0.051 ns
     - 0
   * - flat timing, hold core to control, fast
     - +0.032 ns
     - +0.087 ns
     - 0
   * - flat timing, hold control to core, fast
     - +0.245 ns
     - +0.234 ns
     - 0

The clock report passed at both corners, and flat timing passed in both modes
at both corners. Sign-off's timing group passed::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       28 of 28 items passed
    figures: period_ns=10 setup_slack_ns=0.1292 hold_slack_ns=0.051139

The window came out 0.014 ns tighter than expected, and the port skew
0.011 ns smaller. The ``sample_clk`` trees were left as built, and their
insertion still rose by 0.1 ns on the new routing. Run signoff-5 ran the
whole of sign-off on this layout (``SIGNOFF PASS grd_top: 29 passed``).
The layout holds 63,301 standard cells (1,061,745 um2), 16 more than top-10.
