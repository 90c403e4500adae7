=====
top-8
=====

The top's ECO stage run twice more on top-6's routed layout, then
``signoff run`` whole on the result: ``SIGNOFF PASS grd_top``.

Top-7 (ECO of commit 84fe91c) added a buffer of its own beside each group of
registers on a clock net that also drives buffers and spans more than
500 um (five registers on four nets). Its sign-off passed the clock checks,
but two of the new clock nets were left unrouted (``routing`` and
``parasitics`` failed: ``eco_clock_0_net`` and ``eco_clock_1_net``), since
they were made before the incremental router started, and setup missed by
0.174 ns on the weight bank adder that carries three dlygate4sd3_1 from hold
repair. The run was stopped before DRC and LVS.

Top-8 (ECO of commit 1ab48df) starts the incremental router before any edit
and swaps delay cells whose setup slack at the slow corner is under 0.1 ns
for dlygate4sd1_1 (four cells), before it reads the hold lists:

.. list-table::
   :header-rows: 1

   * - edit
     - count
   * - registers moved to a clock buffer of their own
     - 5 on 4 nets
   * - delay cells shortened on setup-critical paths
     - 4
   * - cells sized for setup (with the above)
     - 5
   * - drivers made larger for their electrical limits
     - 1
   * - delay cells at hold endpoints
     - 29
   * - nets routed again
     - 16; the router ended with no violation

The flow's one-corner reads then gave +0.202 ns of setup (slow) and
+0.053 ns of hold (fast). The layout holds 63,871 standard cells
(1,072,610 um2).

Top-8 was built by the stage's own commands in a folder of its own while
sign-off of top-6 still read the main build, and then taken into the main
build with the stage's stamp; the GDS stage and the hand-off views were then
made there by ``make top-views`` (the two GDS files differ only in their
header's time stamp).

Sign-off
========

``SIGNOFF PASS grd_top: 30 passed`` (``build/signoff/top-8``, eight cores,
``--record``, 38 minutes of which DRC took 2,274 s), in ``func`` and
``shift`` at the slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack
     - +0.113 ns
   * - hold slack
     - +0.042 ns
   * - DRC (the kit's deck), LVS, antenna, routing
     - pass
   * - static IR drop, top alone
     - 1.190% on VDD, 0.139% on VSS (at most 1.5%)
   * - power on the workload, typical corner
     - 221.68 mW, the partitions at 36.7 mW each from their own run
   * - gate simulation, bench, mutants, coverage
     - 20 of 20, 15 of 15, pass, pass
   * - cell area, wire length
     - 1,072,600 um2, 5.47 m

The project's scripts on the same layout:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - IR sum of both levels (``scripts/ir_sum.py``)
     - pass: VDD 1.255%, VSS 0.197% against 3%
   * - flat timing, both levels, func slow / fast
     - setup +0.202 / +5.135, hold +0.093 / +0.045, recovery +4.328 /
       +7.422, removal +0.774 / +0.284 ns
   * - flat timing, shift slow / fast
     - setup +4.181 / +7.634, hold +0.093 / +0.045, recovery +10.158 /
       +15.226, removal +19.632 / +19.631 ns
   * - control-to-core hold, fast
     - +1.174 ns ``ctrl_clk`` to ``core_clk``, +0.193 ns the other way
   * - reset domains, func slow
     - 29 rows, worst removal +0.774 ns; all recovery and removal met
   * - clock report, slow
     - ``core_clk`` 3.540 ns, skew 0.783 ns (met); ``ctrl_clk`` 1.559 ns
       from the divider, 0.382 ns (met), 5.696 ns from the port;
       ``pixel_clk`` 0.734 ns (met); ``sample_clk`` 3.194 ns against 2.7
       (missed), skew 0.319 ns (met)
   * - clock report, fast
     - all met (``core_clk`` skew 0.437 ns)
   * - scan shift at 25 MHz, final netlists
     - 8 of 8 chains
   * - four-state, final netlists
     - pass

The one miss, ``sample_clk`` insertion at the slow corner, is listed in
``signoff/pending``. A tree with twice the buffer distance
(``CTS_BUF_DISTANCE=200``, tried in a folder of its own) stopped in
legalization at the clock tree (DPL-0036), and no other change was tried.
The stricter antenna deck that the flow's notes give for the top's GDS was
not run.
