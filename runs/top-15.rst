======
top-15
======

A development build of the top's ECO on signoff-8's routed layout, for the
three items that signoff-8's top missed on its own layout: the core clock's
skew in the clock report, the slew at two loads of a partition output in the
sign-off command's electrical check, and, as this build found, the divider's
port skew in shift mode.

Causes
======

Core clock skew. At the slow corner the core clock's sinks came 2.809 to
3.663 ns after the port (0.853 ns against 0.8). The earliest were partition
1's, 2.809 to 2.987 ns, against 2.924 ns and later for partitions 0, 2 and 3
and 3.110 to 3.663 ns for the top's own registers. Partition 1 stands nearest
the ``core_clk`` port, and its feed of five stages has the shortest wires. The
latest top registers (109 above 3.609 ns, in the drain, weight banks 2 and 3
and the pixel FIFO) sit behind three repeaters that the flow's clock net
repair put on long level-7 branches of the tree, ``wire29816``,
``wire29820`` and ``wire29821``. ``wire29821``, for one, stands 712 um from
its level-7 buffer and drives five leaf buffers 630 to 920 um further east,
and the leaf stage there takes 0.363 ns with its wire.

Slew. ``u_partition1/drain_pixel[7]`` drives 1.15 mm of wire to a buffer and
an antenna diode, whose inputs read 2.538 ns against 2.507. The ECO's
electrical list read such pins but left out drivers inside a partition, since
no cell of the top can be swapped for them.

Divider port skew. The core port registers' mean arrival in shift mode is
3.108 ns at the slow corner here (2.95 ns in signoff-7), and with one
``sg13g2_buf_1`` the divider came at 1.834 ns: 1.274 ns early, against 1.2.

Fixes in the ECO stage
======================

- Partition outputs over the slew or load limits get a ``sg13g2_buf_4``
  beside the partition's edge that takes every load of the net, as SRAM
  outputs over their load limit already did.
- ``ECO_PARTITION_CLOCK_DELAY`` names partitions whose clock feed gets one
  more stage each time it is named: a copy of the last feed buffer
  (``sg13g2_buf_8``) in front of it, so that the buffer at the clock pin, and
  the transition that the partition's views take, stay as they were.
- ``ECO_DIVIDER_BUFFER`` now takes a list of cells in series in front of the
  divider's clock pin.

The three repeaters were left as they are: a buffer at the far end of each
long branch would add a stage where it saves wire delay, and the estimate of
what it would gain was not sure enough to build on.

Builds
======

Both iterations copied signoff-8's ``build/`` and ran ``make top-eco``, which
ran the ECO stage again from the routed layout, then ``make clock-report``,
``make flat-timing``, ``make top-views`` and the sign-off command with
``--only parasitics,slack,clocks,electrical,corners``.

Iteration 1, one stage on partition 1's feed and one ``sg13g2_buf_1`` at the
divider: the partition output fix found four outputs of partition 1
(``drain_pixel[7]``, ``[10]``, ``[11]``, ``[12]``) and the electrical check
passed 19 of 19. Partition 1's sinks moved 0.114 ns later and the clock
report passed: core clock skew 0.740 ns slow and 0.474 ns fast, the core and
control flops together the same. Flat timing passed (setup +0.157 ns, hold
+0.027 ns). The sign-off command's slack check passed (setup +0.095 ns, hold
+0.023 ns), and its clocks check failed on the divider alone::

    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2741 ns (at most 1.2),
      u_clock_divider/divider_q$_DFF_PN0_/CLK at 1.834, mean 3.108; 1 of 352 port registers over

The divider needs at least 0.074 ns more. In functional mode the control tree
follows the divider, and its latest flop (3.621 ns) then bounds the window
against the earliest core sink. Iteration 2 therefore adds a second
``sg13g2_buf_1`` at the divider and widens the window's early side: two
stages on partition 1's feed and one on partition 2's, so that the earliest
partitions arrive together near partition 0's 3.028 ns.

Iteration 2, two stages on partition 1's feed, one on partition 2's and two
``sg13g2_buf_1`` at the divider (commit 8735b41): the clock report passed,
with core clock skew 0.644 ns slow and 0.430 ns fast, and the core and control
flops together 0.702 ns slow (earliest ``u_partition2`` SRAM clock at 3.018 ns,
latest control flop at 3.720 ns) and 0.430 ns fast. Flat timing passed (setup
+0.157 ns, hold +0.027 ns, recovery +3.941 ns, removal +0.258 ns). The
sign-off command passed parasitics, slack (setup +0.095 ns, hold +0.023 ns),
electrical (19 of 19) and corners, and every item of clocks, with the
divider's port skew at 1.178 ns (divider at 1.93 ns). Its only failing item
was the pending row of signoff-7 for that check, under which nothing failed
any more. The remaining margins are thin: 0.022 ns on the divider and 0.098 ns
on the window, and each buffer at the divider moves both by about 0.10 ns.

Afterwards, from 18:27 to 19:58 UTC on 2026-12-25, the sign-off command ran
``--only drc -j 4`` on iteration 2's GDS, beside the flows of run signoff-9,
with the partition's passing report of signoff-8 in the build: every deck
ran, with the partition and the SRAM as black boxes, in 5,486 s, and found no
marker. Its only failing item was the pending row of signoff-8 for that
check, still in that checkout::

    FAIL  drc          3 of 4 items passed, 5486 s
            fail pending/*: nothing fails under the pending row grd_top:drc: remove the row
            note: black boxes, not checked inside: grd_partition (passed in build/signoff/grd_partition/report.json)

So signoff-7's two Metal3 markers at the clock pins are gone on this layout.
No check beyond these ran on either iteration: LVS, antenna and the rest of
the sign-off command, and the project's other scripts, wait for a clean
``make signoff``.
