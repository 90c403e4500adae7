=====
top-1
=====

The first run of ``grd_top`` through placement (commit 5f2f580), on the
partition's timing views and abstract written from its clock tree in
partition-1, one corner a session. It decided that the top's floorplan holds:
the strip along the north edge takes the top's own logic at 35% of the free
area, and setup is met with margin at both corners.

.. image:: grd_top_placed.png
   :width: 600

Synthesis with ABC's area script mapped the top's own logic to 44,807 cells
once ABC's buffers were removed. Placement brought it to 59,318 cells and
957,965 um2.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns), ideal clocks
   * - func
     - slow
     - +1.124
     - 0
     - -0.372
   * - func
     - fast
     - +3.754
     - 0
     - -0.232
   * - shift
     - slow
     - +3.424
     - 0
     - -0.372
   * - shift
     - fast
     - +7.377
     - 0
     - -0.232

The worst setup path is the read of weight SRAM 2 into its accumulator
(``u_weight_bank2/u_sram/u_macro`` to ``add_read_data[0]``), which the SRAM
read budget of the specification foresees. Hold before the clock tree is not
a result. Utilization is 87.6% of the core with the partitions and SRAMs and
35.4% of the area outside them.

``signoff run --early`` on the placed top passed lock, constrained,
exceptions and sdc in both modes.

Not run yet: the clock trees, routing and GDS of the top, its full sign-off,
and the same run on the routed partition's views.
