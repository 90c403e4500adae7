=====
top-5
=====

The fourth run of ``grd_top``, from synthesis to GDS and ``signoff run``
whole, on partition-3's views (flow of commit 5b262b3 to the routed layout,
and of commit ea880da for the ECO). It answers what top-4's routed layout
showed:

- Placement repairs the test controls with ``scan_mode``'s case analysis
  lifted: the placed layout had no electrical miss left (65 at top-4's
  routed layout), and its setup read +0.298 ns (slow).
- Partition diodes of south-edge pins stand beside the net's nearest top
  cell; repair runs again after the diodes, and moved repair cells go to
  spots with rows (16 cells). Global routing converged with no overflow
  (25.6% of the resources), and the detailed router ended with no violation.
- Each weight SRAM's clock pair hangs on a copy of its leaf buffer.
- Every partition gate is fed from the root through ten buf_16. Core clock
  skew fell from 2.072 to 0.955 ns (slow) and from 0.984 to 0.487 ns (fast)
  on the routed layout; the slow corner still missed the 0.8 ns budget, and
  top-6 feeds the gates through eight stages.
- Shift mode declares ``ctrl_clk`` on the clock mux: the 51 hold misses of up
  to -1.4 ns at the control flops behind the AXI inputs are gone.

After routing, read with one corner at a time on the flow's extraction, the
layout missed setup by 0.356 ns on a weight bank adder that carries two hold
delay cells (``u_weight_bank3/result[29]``), and hold by up to 0.054 ns at
the fast corner. The ECO stage was run three times on it, each version
committed before the next:

.. list-table::
   :header-rows: 1

   * - ECO
     - what it did
     - flow's read after it (slow setup, fast hold, ns)
   * - 1
     - delay cells at 40 partition and SRAM inputs
     - -0.106, -0.020
   * - 2 (stopped)
     - as 1, and a crash on a path property in its new hold loop
     - not read
   * - 3
     - 10 cells sized for setup (0.2 ns margin), 7 drivers made larger
       for their capacitance and slew limits, 50 delay cells at hold
       endpoints, 2 buffers at SRAM inputs; 18 nets routed again
     - +0.084, +0.018

Sign-off
========

``signoff run`` whole on ECO 3's layout (``build/signoff/top-5``, eight
cores, with ``--record``). It failed; the failures and their causes:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause, and what top-6 does
   * - lock
     - ``against`` set in an unlocked file
     - the run's settings counted the shift sample and reset ports from the
       pin; the locked budgets count from the mean arrival, so the shift
       constraints now do (sample port against ``sample_clk``'s registers,
       and the tester clock's latency at ``core_clk``'s mean)
   * - slack
     - setup -0.195 ns (slow), hold -0.015 ns (fast) at
       ``u_partition2/acc_sample[11]``
     - the flow's nominal extraction read 0.28 ns better setup and 0.065
       ns better hold than sign-off's, whose slow and fast corners scale
       the capacitance by 1.12 and 0.88: the ECO now reads sign-off's own
       extraction of each corner
   * - electrical
     - 8 slew and 8 capacitance misses (slow), worst 2.768 ns against
       2.507 and 658.8 fF against 600
     - the same extraction gap; the ECO's list of overloaded drivers now
       comes from sign-off's extraction
   * - antenna
     - 2 nets on Metal3: ratio 810 at ``place27655/A`` and 376 at
       ``place27734/A`` (at most 200)
     - long wires between placement's repair buffers; the flow's own
       antenna check finds nothing there, and no change answers it yet
   * - clocks
     - slew 276 ps at the typical corner (at most 150) at 3 flop clock pins
     - three flops hang on a branch net of the core tree
       (``clknet_7_17_0_core_clk``, 1.85 mm long) instead of a leaf; no
       change answers it yet

DRC was stopped before it ended, to free the machine for top-6. Passed:
design, size, placement, bench (15 of 15), structure, crossings,
equiv, grid, parasitics, corners, coverage, constrained, exceptions, sdc,
macros, gate simulation (20 of 20), power (221.9 mW on the workload at the
typical corner), mutants, routing, rtl, static IR drop and LVS.
