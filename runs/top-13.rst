======
top-13
======

Top-13 is the set of development builds for the window that the core and
control flops share, which top-12 (signoff-6, commit 9c665be) missed at
1.268 ns against 0.8 at the slow corner. Each build starts from top-12's
databases, copied from signoff-6's ``build/``, so that the stages before the
one that changed were skipped and are the same bit for bit. None of them is a
clean ``make signoff``; release 1.2 stays signoff-6.

Cause
=====

Read from top-12's databases (details in signoff-6): the timing-driven
placer drew 150 of the 256 ``kernel_x`` registers to x = 854 to 1,700 um,
next to the kernel unit's read multiplexer, while the other control
registers stood at 1,750 to 3,037 um. The builder's H-tree over the control
sinks covered 2,014 by 482 um (1,104 by 560 um on a build of 164cdae), and
one of its level-4 buffers stood 800 um from the leaves that it drives. The
latest control flop, ``u_regs/b_step[3]``, came 4.071 ns after the
``core_clk`` port, through a leaf buffer that took 0.692 ns (estimate at the
clock tree stage).

The divider's feed cannot make up for it. In ``shift`` the divider is a port
register of ``rst_n`` and must come within 1.2 ns of the core port
registers' mean arrival (1.006 ns in signoff-6), and the control flops follow
the divider by its clock-to-output delay (0.30 ns), the clock mux (0.22 ns)
and the tree. With the earliest core flop at 2.803 ns, the window holds only
if the tree from the mux stays under about 1.2 ns.

Attempts
========

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result
   * - 1, commit 57e1088
     - control registers more than 400 um from their median moved to that
       edge after global placement
     - control sinks 865 by 481 um at the clock tree stage; global routing did
       not converge (26 of 30 extra iterations after 25 minutes, against 4 in
       top-12), since the 256 ``kernel_x`` read nets now crossed 1.2 mm under
       the weight SRAMs. Stopped.
   * - 2, commit f3b20f8
     - the same, then global placement again in incremental mode
     - the placer skipped its incremental mode, since every cell was placed
       (``GPL-0156``), so the layout was that of build 1. Not routed.
   * - 3, no commit
     - an inclusive placement region for the control registers, 1,000 um
       wide, in global placement
     - the placer diverged (``GPL-0307``): the region's overflow stayed at
       1.577 from the first iteration. The detailed placer would also have
       kept every other cell out of the region.
   * - 4, no commit
     - build 1's move, then a second full global placement with the control
       registers fixed
     - control sinks 771 by 564 um, setup +0.404 ns at the clock tree stage;
       global routing failed with 101 overflows (``GRT-0116``) at the
       moved registers' west edge (x = 2,189 to 2,232 um), where the
       ``kernel_x`` nets still left westwards; wire length 6.81 m against
       6.33 m.
   * - 5, no commit
     - placement as top-12; control sinks in eight groups along x, each a
       tap of its own fed from a buffer beside the clock mux through a chain
       of three ``buf_16`` (700 um legs); divider feed of 14 stages
     - routed, before the ECO: taps at 3.195 to 3.635 ns from the
       ``core_clk`` port (slow, the flow's own extraction), the western tap
       latest and the tap next to the mux earliest. Clock report on the
       final layout: control tree 1.318 ns from the mux with 0.448 ns of
       skew (target 2.7 and 0.5), control flops 3.195 to 3.643 ns from the
       port, core flops 2.802 to 3.273 ns, so the window is 0.842 ns
       against 0.8: ``CLOCK-REPORT FAIL`` at the slow corner, pass at the
       fast.
   * - 6, the flow of commit 378bce3
     - as build 5, with the clock mux moved to the middle of the taps' span,
       so that the longest chain is 1,155 um (two stages) instead of 2,057
     - ``CLOCK-REPORT PASS`` at both corners: control tree 1.189 ns from the
       mux with 0.281 ns of skew; control flops end 3.573 ns after the
       ``core_clk`` port and the earliest core flop comes at 2.794 ns, so the
       core and control flops together span 0.778 ns against 0.8 (slow) and
       0.374 ns (fast). See Result.

Build 6
=======

The control sinks fall into eight groups (``FLW-0964``); the mux moved to
x = 1,931 um, and each chain has two ``buf_16``:

.. list-table:: Taps, and their flops' arrival from the ``core_clk`` port before the ECO (slow, the flow's extraction)
   :header-rows: 1

   * - tap
     - sinks, x span (um)
     - distance from the mux (um)
     - arrival (ns)
   * - 0
     - 128, 858 to 1,037
     - 1,155
     - 3.428 to 3.453
   * - 1
     - 22, 1,038 to 1,672
     - 937
     - 3.298 to 3.329
   * - 2
     - 73, 1,821 to 2,112
     - 60
     - 3.291 to 3.302
   * - 3
     - 32, 2,122 to 2,417
     - 301
     - 3.305 to 3.323
   * - 4
     - 128, 2,522 to 2,638
     - 960
     - 3.442 to 3.468
   * - 5
     - 256, 2,640 to 2,762
     - 1,056
     - 3.526 to 3.545
   * - 6
     - 128, 2,762 to 2,854
     - 1,074
     - 3.524 to 3.573
   * - 7
     - 42, 2,854 to 3,037
     - 1,033
     - 3.337 to 3.343

Picture: ``grd_top13_ctrl_taps.png``, build 6's final layout with the
control clock taps' root buffer, chain buffers and taps marked in red
(``layout_picture.sh`` with ``HIGHLIGHT='^ctrl_tap'``).

Result
======

Clock report (``make clock-report``) on build 6's final layout, with the
partition of signoff-6::

    core_clk           slow  from core_clk  insertion  3.304 ns target  5.1 PASS   skew  0.510 ns target  0.8 PASS
    ctrl_clk           slow  from u_clock_divider/u_ctrl_clock_mux/u_mux/X insertion  1.189 ns target  2.7 PASS   skew  0.281 ns target  0.5 PASS
    ctrl_clk           slow  from core_clk  insertion  3.573 ns
    core_clk+ctrl_clk  slow  from core_clk  insertion  3.573 ns  skew  0.778 ns target  0.8 PASS
    core_clk+ctrl_clk  fast  from core_clk  insertion  1.635 ns  skew  0.374 ns target  0.8 PASS
    CLOCK-REPORT PASS: slow
    CLOCK-REPORT PASS: fast

The window's margin is 0.022 ns at the slow corner. The divider's clock pin
came 0.069 ns earlier than in signoff-6 (1.632 against 1.701 ns, the flow's
extraction), so its port skew in ``shift`` is expected near 1.08 ns against
1.2.

``signoff run signoff/grd_top.toml`` on build 6 (commit 378bce3's flow):
lock, design, size, bench, placement, antenna, structure, grid, parasitics,
electrical, slack (42 of 42), corners, equiv, crossings, coverage, macros,
mutants, constrained, clocks (28 of 28, port skew included), exceptions, sdc,
gatesim, power, routing, rtl and ir passed. LVS stopped with an error in that
run, since the development folder held no sign-off of the partition
(``nothing shows that this macro is clean``); with signoff-6's partition
results copied beside it, ``signoff run --only lvs`` passed. DRC was still
running two hours after the start, beside a CI run, and its verdict is not
recorded here. Flat timing of build 6 (``make flat-timing``) passed in both
modes at both corners: setup +0.353 ns, hold +0.065 ns, recovery +5.013 ns,
removal +0.396 ns.

This build is not a clean ``make signoff``: its partition and the top's
stages before the clock tree are signoff-6's, and its own sign-off run was
the only one made.
