=========
signoff-1
=========

The first run of ``make signoff`` (commit 48bee5e), on the build that
``make`` had made from that commit's files: partition-3 and top-6. It ran
every step and failed, as it must when a step fails (``build/signoff/summary.txt``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run`` on ``grd_partition``
     - pass (``SIGNOFF PASS grd_partition``, 28 checks)
   * - ``signoff run`` on ``grd_top``
     - FAIL: only ``clocks``, slew 286.48 ps at the typical corner against
       150 at three flop clock pins on a branch net of the core tree; 29
       passed, among them DRC (2,487 s), LVS, IR and slack (setup +0.051,
       hold +0.041 ns)
   * - IR sum
     - pass (VDD 1.256%, VSS 0.197%)
   * - flat timing
     - pass (func slow hold +0.093 ns, fast +0.053 ns)
   * - clock report
     - FAIL: ``sample_clk`` insertion 3.176 ns (slow) against 2.7
   * - scan shift, four-state
     - pass, pass

The clock slew was mended by the top's ECO in top-7 and top-8, whose
sign-off passed (record top-8); the ``sample_clk`` insertion stays open.
