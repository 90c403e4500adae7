=========
signoff-8
=========

The first full run with the divider clock buffer of the top's ECO (commit
432c5e9) and the free tracks beside the clock pins (commit 3329ec1), which
signoff-7's top had missed. One clean clone of commit de561f3 with an empty
``build/`` ran ``make partition-views`` (from 11:53:16 UTC), then
``make partition-views-eco`` and ``make top-views`` side by side (from
12:26:27), and ``make signoff`` (from 14:49:42), on a machine that ran nothing
else until the development build below. Commit de561f3 changed the recipe of
``make signoff`` alone: the partition's sign-off run and the layout scripts ran
beside the top's sign-off run.

.. list-table::
   :header-rows: 1

   * - step
     - result, wall time
   * - ``grd_partition`` flow, synthesis to views after the ECO
     - 11:53:16 to 12:40:39, 47 min (route 1,361 s, ECO 743 s, place 254 s);
       the sign-off figures below equal signoff-7's
   * - ``grd_top`` flow, synthesis to views after the ECO
     - 12:27:32 to 14:49:42, 2 h 22 min (route 4,016 s with two antenna
       rounds, ECO 1,797 s, place 1,273 s, CTS 410 s, finish 384 s, views
       298 s, synthesis 226 s)
   * - ``signoff run`` on ``grd_partition``
     - ``SIGNOFF PASS grd_partition: 29 passed``, 1,218 s; setup +0.457 ns,
       hold +0.030 ns, 33.73 mW, as in signoff-7
   * - ``signoff run --release`` on ``grd_partition``
     - ``SIGNOFF PASS grd_partition: 30 passed``, 509 s, after the record run
   * - ``signoff run`` on ``grd_top``, started with the partition's
     - ``SIGNOFF FAIL grd_top (not signed off): 25 passed; failed: lvs,
       electrical, levels; open: drc, clocks``, 8,600 s. Setup +0.095 ns,
       hold +0.023 ns; coverage 99.6% of lines and 98.9% of branches, mutants
       28 of 30 and 20 of 20. Its power (75.6 mW) left the partitions out,
       for the cause of the LVS error below, and is not a figure of this
       layout. Its IR drop (0.940% VDD, 0.142% VSS) is: signoff-9, on the
       same layout with the ECO of 8735b41 and the partitions counted, reads
       0.936% and 0.142%
   * - ``signoff run --only lvs`` on ``grd_top``, after the partition's run
     - ``PASS lvs``, 15:41 to 16:00 UTC, same layout
   * - project scripts beside the sign-off runs, one after the other
     - flat timing pass (520 s): setup +0.157 ns, hold +0.027 ns, recovery
       +3.851 ns, removal +0.258 ns; clock report FAIL (216 s); scan shift 8
       of 8 (202 s); four-state pass (129 s); stop-restart 3 of 3 seeds
       (1,398 s); GDS structures pass (22 s)
   * - after both sign-off runs
     - IR sum pass (0.992% VDD, 0.195% VSS); hand-off
       ``HANDOFF FAIL`` (191 s), because the top's sign-off run failed
   * - ``make signoff`` in all
     - 14:49:42 to 17:16:21, 2 h 26 min 39 s, exit status 2
   * - strict antenna deck, beside the sign-off steps
     - ``ANTENNA-STRICT PASS: 2 gates, none over 220``, 2,646 s

``runs/grd_top_routed.png``, ``grd_top_placed.png`` and ``grd_top_spares.png``
show this run's top layout (``make top-routed-picture``, ``top-picture`` and
``top-spares-picture`` on its build).

No release was made from this run. Five things went wrong in it.

The recipe. Commit de561f3 ran the top's sign-off run beside the
partition's. The top's LVS check takes the partition as clean only from the
partition's report, which the partition's run had emptied at its start, and
gave::

    ERROR lvs          11 of 12 items passed, 1649 s
            error inside/grd_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The levels check failed for the same cause (``grd_partition: no run of its
own has judged this GDS``), and the power check counted no partition.
Run again with ``--only lvs`` after the partition's run had passed, on the same
layout, LVS passed. Commit 2e3f4e1 runs the top's sign-off after the
partition's again, with the layout scripts still beside both.

DRC was not judged: one deck ended on a kill signal after 8,584 s::

    error run: klayout exited with -9: no output; see .../signoff/grd_top/drc/extra4.log

The cause is the recipe's order too. With no partition report to read, the
DRC check did not take ``grd_partition`` as a black box, as it did in
signoff-7 (its note there: ``black boxes, not checked inside: grd_partition
(passed in build/signoff/grd_partition/report.json)``; in signoff-8 only the
SRAM is named), and checked the four partitions flat. The back-end deck read
1,357,518 Activ polygons against signoff-7's 198,346 and took 5,853 s and
13.0 GB against 484 s and 2.1 GB; the front-end deck had reached 17.4 GB when
it stopped. The kernel log shows the kill at about 16:33 UTC: ``Out of memory:
Killed process 16544 (klayout.bin) ... anon-rss:23045576kB``. Development
builds (record top-15) ran beside it from 15:39 on and took memory too. So
this run does not show that signoff-7's two Metal3 markers at the clock pins
are gone. With the order of commit 2e3f4e1 the partition is a black box
again.

The clocks check missed the divider's port skew in shift mode again, on the
rows that signoff-7 left in signoff/pending::

    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2741 ns (at most 1.2),
      u_clock_divider/divider_q$_DFF_PN0_/CLK at 1.834, mean 3.108; 1 of 352 port registers over

The core port registers' mean came 0.16 ns later than in signoff-7, and the
divider's one ``sg13g2_buf_1`` was not enough.

The electrical check::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst place25366/A 2.538 ns (at most 2.507),
      partition_diode_334/A 2.538 ns (at most 2.507)

Both pins are the loads of ``u_partition1/drain_pixel[7]``, 1.15 mm away. The
ECO's electrical list found them, but left out drivers inside a partition.

The clock report::

    core_clk           slow  from core_clk   insertion  3.641 ns target  5.1 PASS   skew  0.853 ns target  0.8 FAIL
        skew between u_partition1/g_bank[1].u_accumulator/u_sram/u_macro/A_CLK (2.809) and
        u_drain/weight_op_address[8]$_DFF_P_/CLK (3.663)
    CLOCK-REPORT FAIL: core_clk from core_clk at slow
    CLOCK-REPORT FAIL: core_clk+ctrl_clk from core_clk at slow

The free tracks at the clock pins changed the pin placement and with it the
top's placement and tree. Partition 1's sinks now come from 2.809 ns and the
top's latest registers at 3.663 ns (3.544 ns in signoff-7), behind three
repeaters that the flow's clock net repair put on long branches. Record top-15
traces both ends and mends the clock report, the divider and the slew in the
ECO.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-7
     - signoff-8
   * - core_clk insertion, skew (slow)
     - 3.400, 0.719 ns
     - 3.641, 0.853 ns, FAIL
   * - ctrl_clk from the clock mux (slow)
     - 1.090, 0.154 ns
     - 1.122, 0.275 ns
   * - core and control together (slow, fast)
     - 0.719, 0.453 ns
     - 0.853, 0.523 ns
   * - sample_clk, pixel_clk insertion (slow)
     - 2.530, 0.839 ns
     - 2.210, 0.723 ns
   * - flat timing, setup and hold
     - +0.325, +0.036 ns
     - +0.157, +0.027 ns
   * - top setup, hold (sign-off)
     - +0.260, +0.041 ns
     - +0.095, +0.023 ns
   * - top flow, wall time
     - 3 h 09 min, machine shared
     - 2 h 22 min, alone
