======
flat-2
======

The flat timing and clock scripts on top-4's routed layout (its extracted
SPEF) with partition-3's netlist and SPEF in each of the four partitions,
with the constraints of commit 5b262b3 (``make flat-timing clock-report
FLAT_TOP_RESULTS=...``). Top-4 was not streamed to GDS, so these figures
only guided top-5.

A first reading of the same layout printed no setup, hold, recovery or
removal figure at all and passed: the reset-domain table, added to the script
before this run, reused the name of the worst-slack table. The script now
fails when any of the four kinds has no path, and the figures below come from
the corrected script. Its rejected case (a 1 ns core period) still fails as
it must.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
     - recovery (ns)
     - removal (ns)
   * - func
     - slow
     - +0.053
     - -0.119
     - +3.452
     - +0.909
   * - func
     - fast
     - +4.860
     - -0.097
     - +7.035
     - +0.330
   * - shift
     - slow
     - +4.493
     - -0.119
     - +5.285
     - +16.410
   * - shift
     - fast
     - +7.585
     - -0.097
     - +13.686
     - +18.109

The worst hold path, in every mode and corner, ends at
``u_partition3/acc_address_in[30]``, 23 ps worse than the top's own read
through the partition's timing view. Control-to-core hold in func was
+3.554 and +1.499 ns (slow, fast) from ``ctrl_clk`` to ``core_clk``, and
+0.871 and +0.274 ns the other way.

Clocks, against the specification's clock budgets:

.. list-table::
   :header-rows: 1

   * - clock, from
     - corner
     - insertion (ns)
     - skew (ns)
     - result
   * - ``core_clk``, port
     - slow
     - 4.600 (at most 5.1)
     - 2.072 (at most 0.8)
     - skew missed
   * - ``core_clk``, port
     - fast
     - 2.132
     - 0.984
     - skew missed
   * - ``ctrl_clk``, divider output
     - slow
     - 1.572 (at most 2.7)
     - 0.366 (at most 0.5)
     - met
   * - ``ctrl_clk``, ``core_clk`` port
     - slow
     - 6.523
     - 0.366
     - reported
   * - ``sample_clk``, port
     - slow
     - 3.201 (at most 2.7)
     - 0.370 (at most 0.6)
     - insertion missed
   * - ``sample_clk``, port
     - fast
     - 1.575
     - 0.229
     - met
   * - ``pixel_clk``, port
     - slow
     - 0.736
     - 0.032
     - met

The core skew lies between the partitions: the earliest flop in partition 1
(2.528 ns, fed from a trunk buffer 270 um away through one repeater) and the
latest in partition 3 (4.600 ns, fed 1,549 um through ten). Top-5 feeds every
partition from the root through the same number of stages. The sample tree
is 20 buffers deep from the west pin to its farthest leaf.
