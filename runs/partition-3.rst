===========
partition-3
===========

The third run of ``grd_partition`` (flow of commit 0f52ea7), from synthesis
to GDS, then the ECO stage on the routed database, the hand-off views and
``signoff run`` whole with ``--record``. Up to the routed layout it repeats
partition-2 exactly (same settings, four threads): placement +0.142 ns, clock
tree +0.045 ns after repair, global route +0.028 ns setup and +0.150 ns hold,
21,109 cells, 306,664 um2, and no violation from the detailed router.

ECO
===

The flow's own report on the routed layout read -0.047 ns of hold at the
fast corner at one SRAM data input. The ECO stage (``make partition-eco``)
reads the routed layout's extracted parasitics and lists every SRAM input
under 0.05 ns of hold at the fast corner or over 0.54 ns of slew at the slow
corner (the SRAM's own limit is 0.595 ns):

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - cause
     - hold slack (ns)
     - slew (ns)
     - cell put in
   * - ``g_bank[1]`` ``B_DIN[23]``
     - hold
     - +0.044
     - 0.297
     - dlygate4sd1_1, 12.0 um from the pin
   * - ``g_bank[2]`` ``B_DIN[21]``
     - hold
     - +0.039
     - 0.295
     - dlygate4sd1_1, 15.1 um
   * - ``g_bank[2]`` ``B_DIN[24]``
     - slew
     - +0.196
     - 0.580
     - buf_4, 15.4 um
   * - ``g_bank[2]`` ``B_DIN[29]``
     - hold
     - +0.043
     - 0.156
     - dlygate4sd1_1, 16.3 um
   * - ``g_bank[3]`` ``B_DIN[16]``
     - hold
     - -0.047
     - 0.204
     - dlygate4sd1_1, 11.9 um
   * - ``g_bank[3]`` ``B_DIN[0]``
     - hold
     - +0.026
     - 0.114
     - dlygate4sd1_1, 12.0 um

Each cell stands on the row beside the SRAM edge that holds the pin. Only the
six nets were rerouted (incremental global route, detailed route, antenna
repair, detailed route again, fill): the router ended with no violation, and
the flow's report then read +0.730 ns of setup and +0.045 ns of hold, with
306,762 um2 of cells. A first version of the stage put the cells on the far
side of the SRAM from the pin; the long nets that it left broke two antenna
rules and two slew limits, and the stage now places beside the pin's edge.

The hand-off views were written from this layout, one corner a session. They
differ from the views before the ECO (on which the top is built) by at most
3 ps, the largest being the partition's clock insertion (2.9 ps fast, 2.8 ps
typical, 2.7 ps slow).

Sign-off
========

``SIGNOFF PASS grd_partition``: 28 checks passed, none failed, in both modes
at the slow, typical and fast corners (``build/signoff/partition-3``, 7
minutes at six cores). Figures, in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.392 ns
   * - hold slack, fast corner
     - +0.028 ns, at ``g_bank[1]`` ``B_DIN[6]``
   * - SRAM input slew, slow corner
     - 0.559 ns at ``g_bank[2]`` ``B_DIN[20]`` (at most 0.595)
   * - static IR drop
     - 0.065% on VDD, 0.059% on VSS (at most 1.5% in a partition)
   * - DRC, 862 rules of the kit's deck
     - 0
   * - LVS, antenna, gate simulation
     - pass; gate simulation 20 of 20
   * - power, workload, typical corner
     - 36.70 mW
   * - cell area
     - 306,762 um2

Still to note: signoff's DRC did not check density, and the SRAM macros are
black boxes to its DRC and LVS. The hold margin inside the partition is 28 ps
alone; flat timing of both levels judges it again with the top around it.
