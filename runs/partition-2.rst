===========
partition-2
===========

The second run of ``grd_partition`` (flow of commit fa00e59), from synthesis
to GDS, then ``signoff run`` whole. It answers the misses of partition-1:
repair works to 40% load and 30% slew margins and 0.15 ns of hold margin,
``scan_in`` gets its port buffer after stitching, global routing leaves
Metal2 and Metal3 room for pin access, and in shift mode ``rst_n`` is timed
for recovery and removal from a tester clock.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - cells
     - cell area (um2)
   * - placement
     - +0.142
     - -0.065 (ideal clock)
     - 20,352
     - 282,540
   * - clock tree, after repair
     - +0.045
     - repaired (194 buffers)
     - 20,839
     - 302,511
   * - global route
     - +0.028
     - +0.150
     - 21,093
     - 306,577
   * - finish (flow's own report)
     - +0.730
     - -0.047
     - 21,109
     - 306,664

Global route used 11.4% of the resources with no overflow, and the detailed
router ended with no violations.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - check
     - partition-1
     - partition-2
   * - crossings
     - reset synchronizer not listed
     - pass
   * - SRAM output load
     - 10 pins over 64 fF (88.7 fF worst)
     - pass
   * - SRAM input slew
     - 2 pins over 0.595 ns (0.617 ns worst)
     - 1 pin, 0.643 ns at ``g_bank[2]`` ``B_DIN[24]``
   * - port buffers
     - ``scan_in`` unbuffered
     - pass
   * - hold, fast corner
     - -0.009 ns, 2 endpoints
     - -0.018 ns, 1 endpoint
   * - gate simulation
     - 0 of 20
     - 0 of 20, and 20 of 20 with the bench of commit 5510d14

All other checks passed, among them DRC (862 rules of the kit's deck, no
violation), LVS, antenna and the static IR drop (0.065% on VDD and 0.059% on
VSS, against 1.5% for the partition). Sign-off read a setup slack of
+0.392 ns and 36.7 mW on the workload at the typical corner. The check
``record`` failed because runs/signoff.csv had no row yet. The remaining hold miss
is at ``g_bank[3].u_accumulator/u_sram/u_macro/B_DIN[16]``: the SRAM asks for
0.328 ns of hold at the fast corner, and the path from ``result[16]`` through
a repair buffer arrives 18 ps short after routing, although global routing
showed 0.150 ns to spare. The slew miss is on a net of the same kind. Both are
for an ECO on the routed database, which is not written yet.

The gate simulation failed from random start states in the top's RTL as
well as in the partition's netlist. In an event simulator an
asynchronous-reset flop takes its reset only on a falling edge of its reset
net or on a clock edge in reset, and the control clock is held in reset. So
the control registers kept random values until the control clock ran after
the power-up reset: the first AXI write after power-up saw a random
``awready`` and got no response, and the core could take a random start
request. Two assertions also fired before their domain's reset had acted.
None of this happens in silicon, where the reset acts on its level. The bench
now gives a short first reset pulse and lets the control clock run before the
power-up reset, and the two assertions wait for their reset (commit 5510d14).
The gate simulation then passed 20 of 20 on this layout.
