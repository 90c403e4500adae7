===========
partition-1
===========

The first run of ``grd_partition`` from the committed flow (commit ea4d5f3),
from synthesis to GDS at four threads, and then ``signoff run`` whole on the
result. It decided that the planned outline and floorplan hold: the partition
places at 53.4% utilization (cells and SRAMs over the core), meets setup at
every stage and routes with no overflow and no router violations.

.. image:: grd_partition_placed.png
   :width: 300

.. image:: grd_partition_routed.png
   :width: 300

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - cells
     - cell area (um2)
   * - floorplan (first synthesis)
     - +1.72
     - -0.60 (ideal clock)
     - 18,672
     - 242,250
   * - placement
     - +0.19
     - -0.05 (ideal clock)
     - 20,288
     - 281,644
   * - clock tree, after repair
     - +0.026
     - repaired (83 buffers)
     - 20,766
     - 301,718
   * - global route
     - +0.002
     - +0.103
     - 20,859
     - 303,192
   * - finish (flow's own report)
     - +0.678
     - +0.004
     - 20,901
     - 303,420

Global route used 10.7% of the routing resources with no overflow (Metal2
19.7%, Metal3 18.8%). The detailed router ended its eighth pass with no
violations, with 45 antenna cells in place. The scan chain holds all 1,848
flops of the partition in one chain, stitched by location after global
placement.

The worst placed path runs from a bank's read data through the drain's result
select into the partial products of ``u_normalize`` (about 57 levels, 9.15 ns
of the 10 ns period). It met timing at every stage, so the RTL was left as it
is.

Sign-off
========

``signoff run signoff/grd_partition.toml`` on this layout passed lock, design,
size, structure, equivalence, placement, bench, antenna, coverage, RTL
comparison, grid, parasitics, corners, macros, clocks, constrained,
exceptions, sdc, mutants, routing, power, IR drop and LVS. The DRC deck had not
finished when this record was written. It failed:

- crossings: the reset synchronizer at ``rst_n`` had no entry. The entry is
  now in the configuration.
- slack: hold at the fast corner misses by 9 ps on two SRAM data inputs
  (``g_bank[1].u_accumulator/result[23]`` to ``B_DIN[23]``), in both modes.
  The flow's own report saw +4 ps on its parasitics.
- electrical: ten SRAM output pins (``A_DOUT``) drive more than their 64 fF
  limit (up to 88.7 fF at the slow corner), and two SRAM inputs see 0.617 ns
  of slew against 0.595 ns. Antenna diodes add to these loads after the
  flow's repair. ``scan_in`` reaches the chain's first flop with no port
  buffer, since the chain is stitched after the ports are buffered.
- gatesim: every run of the top's bench fails in the gate simulation with
  random start states. Most stop at "AXI ready or valid high during power-up
  reset", and ``collision`` at the ``issue_count_matches_cordic`` assertion.
  The cause is not yet known.

The next run buffers the SRAM outputs and the scan input, repairs with
margins on slew and capacitance and a larger hold margin, and follows up the
gate simulation.
