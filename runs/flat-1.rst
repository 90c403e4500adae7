======
flat-1
======

The first run of the flat timing and clock scripts (``make flat-timing
clock-report``) across both levels: the top of top-2 at its clock tree, with
parasitics estimated from placement, and the four partitions as gate netlists
of partition-2 with their routed SPEF. The top was not routed, so these are
not sign-off figures. The run confirmed the clock problem of top-2.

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
     - -1.625
     - -2.628
     - +3.307
     - -2.646
   * - func
     - fast
     - +2.583
     - -1.216
     - +6.691
     - -1.192
   * - shift
     - slow
     - +4.523
     - -2.556
     - +4.718
     - +14.086
   * - shift
     - fast
     - +7.348
     - -1.216
     - +12.579
     - +16.931

Control-to-core hold in func was +3.520 and +1.457 ns (slow, fast) from
``ctrl_clk`` to ``core_clk``, and +1.297 and +0.330 ns the other way.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ns), target
     - skew (ns), target
   * - ``core_clk`` to partition sinks
     - slow
     - 7.925, 5.1, fail
     - 4.889, 0.8, fail
   * - ``core_clk`` to partition sinks
     - fast
     - 3.682, 5.1
     - 2.202, 0.8, fail
   * - ``ctrl_clk`` from the divider
     - slow
     - 1.944, 2.7
     - 0.675, 0.5, fail
   * - ``ctrl_clk`` from the divider
     - fast
     - 1.156, 2.7
     - 0.534, 0.5, fail
   * - ``sample_clk``
     - slow
     - 4.124, 2.7, fail
     - 0.522, 0.6
   * - ``sample_clk``
     - fast
     - 2.466, 2.7
     - 0.401, 0.6
   * - ``pixel_clk``
     - slow
     - 0.798, 2.7
     - 0.037, 0.5
   * - ``pixel_clk``
     - fast
     - 0.388, 2.7
     - 0.027, 0.5

The partitions' flops were the latest ``core_clk`` sinks (7.93 ns at the slow
corner) and a top register the earliest (3.04 ns), which is the padding of the
partition clock gates found in top-2. The ``sample_clk`` trunk of the plan is
not built yet: the stock tree reached 4.1 ns at the slow corner.

On the partition alone in its own constraints, the scripts gave +0.730 ns of
setup and -0.047 ns of hold at the slow corner (the SRAM data input of
partition-2's pending row), and 1.903 ns of insertion with 0.166 ns of skew.
Each script was seen to fail on a bad input: a period cut to 6 ns (setup
-3.270 ns) and a skew target of 0.05 ns.

Weaknesses: one extracted SPEF serves both corners, the skew is the spread of
all sinks rather than pairwise skew with common-path credit, and the
``sample_clk`` skew is not split by edge.
