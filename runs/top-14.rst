======
top-14
======

A development build of the top's ECO on signoff-7's layout, for the clocks item
of the two that signoff-7's top missed. The sign-off command's clocks check read, in
shift mode at the slow corner::

    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2098 ns (at most 1.2),
      u_clock_divider/divider_q$_DFF_PN0_/CLK at 1.74, mean 2.95; 1 of 352 port registers over

In shift mode the divider is a port register of ``rst_n``, clocked from the
end of the divider feed (14 stages of ``sg13g2_buf_16``). The feed's length is
bound from the other side by the core and control window in functional mode,
but on this layout the window's late edge was a core flop (pixel FIFO, 3.544
ns), not a control flop (3.473 ns), and the window had 0.081 ns to spare
(0.719 ns against 0.8). The control tree took 1.090 ns with 0.154 ns of skew
from the clock mux.

Fix
===

The ECO stage (commit 432c5e9) puts one ``sg13g2_buf_1`` beside the divider
register and moves only the register's clock pin behind it. The clock mux
input that clocks the control flops in shift mode stays on the feed, so the
shift-mode control tree does not move, and in functional mode the control
tree moves by the buffer's delay. The buffer's delay at the slow corner, from
the kit's Liberty table at 0.12 ns input slew and 4 fF, is about 0.14 ns, under
the window's spare 0.081 ns plus the 0.071 ns by which the control flops
stood inside the core flops' late edge.

The build copied signoff-7's ``build/`` and ran ``make top-views``, which ran
the ECO stage again from the routed layout (2,156 s), the GDS and the views.
Its ``top_eco.tcl`` differed from commit 432c5e9 in a comment only. The
sign-off command then ran with ``--only parasitics,slack,clocks,electrical,corners``,
and the clock report (``make clock-report``) on the new databases.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-7
     - top-14
   * - divider port skew, shift, slow
     - 1.210 ns, FAIL (divider at 1.74 ns)
     - 1.100 ns (divider at 1.85 ns)
   * - divider port skew, shift, typical and fast
     - 0.794 and 0.563 ns
     - 0.725 and 0.517 ns
   * - core and control flops together, slow and fast
     - 0.719, 0.453 ns
     - 0.769, 0.453 ns
   * - control tree from core_clk, latest flop (slow)
     - 3.473 ns
     - 3.594 ns
   * - setup, hold (sign-off)
     - +0.260, +0.041 ns
     - +0.262, +0.041 ns
   * - sign-off checks
     - every check passes but clocks (27 of 28 items) and DRC
     - 27 checks pass, clocks 28 of 28 among them; DRC stopped, not judged

The buffer moved the divider by 0.11 ns at the slow corner. The window's
margin is now 0.031 ns and the port skew's 0.100 ns.

A second ``signoff run`` of the whole top then ran on this build, with the
partition's sign-off results of signoff-7 beside it. Every check that it
reached passed: lock, design, size, placement, antenna, bench, structure,
equiv, grid, parasitics, electrical, crossings, slack, coverage, corners,
macros, mutants, constrained, clocks (28 of 28), exceptions, sdc, gatesim,
power, routing, rtl, ir and lvs. It was stopped during DRC, whose longest
deck had run 20 minutes, so that the session could end between runs. DRC and
the checks after it were not judged, and the project's scripts other than
the clock report did not run on this build. The ECO does not touch the
pins, so its DRC would keep signoff-7's two Metal3 markers at the clock pins,
which the pin script's fix needs a new placement to remove (record
signoff-7). No clean ``make signoff`` has run on this ECO.
