=========
signoff-9
=========

The first full run with the ECO of commit 8735b41 (partition output buffers,
longer clock feeds for partitions 1 and 2, two buffers at the divider) and the
recipe order of commit 2e3f4e1 (the top's sign-off run after the
partition's). One clean clone of commit 8e541ff with an empty ``build/`` ran
``make partition-views`` (from 18:21:11 UTC on 2026-12-25), then
``make partition-views-eco`` and ``make top-views`` side by side (from
18:44:14), and ``make signoff`` (from 20:44:04). During the top's flow, at
19:00:35, the clone was moved to commit 4176422, which empties
signoff/pending and changes only documents and records besides; no input of
any flow stage changed. The DRC of development build top-15 ran beside the
flows until 19:58 (record top-15). Nothing else ran beside ``make signoff``;
the partition's release run and the routed picture followed it.

The flows gave the same databases as signoff-8 and top-15, bit for bit: the
partition's ``base`` and ``eco`` ``6_final.odb``, its views and LEF equal
signoff-8's, the top's routed ``base/6_final.odb`` and ``placed.odb`` equal
signoff-8's, and the top's ``eco/6_final.odb``, Liberty views and LEF equal
top-15's.

.. list-table::
   :header-rows: 1

   * - step
     - result, wall time
   * - ``grd_partition`` flow, synthesis to views after the ECO
     - 18:21:12 to 18:54:21, 33 min (route 962 s, ECO 536 s, place 166 s)
   * - ``grd_top`` flow, synthesis to views after the ECO
     - 18:45:17 to 20:44:04, 1 h 59 min (route 3,447 s, ECO 1,576 s, place
       929 s, finish 387 s, CTS 318 s, views 254 s, synthesis 147 s)
   * - ``signoff run`` on ``grd_partition``
     - ``SIGNOFF PASS grd_partition: 29 passed``, 959 s; setup +0.457 ns,
       hold +0.030 ns, 33.73 mW on its own bench, IR 0.053%, as in signoff-8
   * - ``signoff run`` on ``grd_top``, after the partition's
     - ``SIGNOFF PASS grd_top: 30 passed; not applicable: frozen, rebuilt,
       faults, record``, 5,886 s (DRC 5,871 s, with the partition and the
       SRAM as black boxes). Setup +0.095 ns, hold +0.023 ns, 210.6 mW,
       IR 0.936% VDD; coverage 99.6% of lines and 98.9% of branches,
       mutants 28 of 30 and 20 of 20 (survivors 6 and 16), bench 16 of 16
       with ``reset_sample``; divider port skew in shift 1.178 ns (at most
       1.2), electrical 19 of 19 (worst slew 0.424 ns at an SRAM input)
   * - project scripts beside the sign-off runs, one after the other
     - flat timing pass (460 s): setup +0.157 ns, hold +0.027 ns, recovery
       +3.941 ns, removal +0.258 ns; clock report pass (198 s); scan shift 8
       of 8 (194 s); four-state pass (116 s); stop-restart 3 of 3 seeds
       (1,393 s); GDS structures pass (36 s)
   * - after both sign-off runs
     - IR sum ``IR-SUM PASS`` (VDD 0.936% + 0.053% = 0.989%, VSS 0.142% +
       0.052% = 0.195%, against 3%); hand-off ``HANDOFF PASS`` (160 s)
   * - strict antenna deck, beside the sign-off steps
     - ``ANTENNA-STRICT PASS: 2 gates, none over 220`` (200.4, Ant.b_Metal4,
       in the top), 2,227 s
   * - ``make signoff`` in all
     - 20:44:04 to 22:40:53, 1 h 56 min 49 s, exit status 0
   * - ``signoff run --release`` on ``grd_partition``, afterwards
     - ``SIGNOFF PASS grd_partition: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``, 420 s, from 22:44 UTC
   * - ``signoff run --release`` on ``grd_top``, afterwards
     - ``SIGNOFF PASS grd_top: 31 passed; not applicable: frozen, rebuilt,
       faults``, 1,421 s, from 22:51 UTC; its DRC (1,392 s) leaves out the
       kit's extra rules for a release of over 10,000 cells, which the
       record run had passed

``runs/grd_top_routed.png`` shows this run's top layout after its ECO (``make
top-routed-picture`` on its build). The placed and spare-cell pictures of
signoff-8 stand for this run too, since its ``placed.odb`` is the same file.

Every check of both sign-off runs passed, and every project script. This is
the first run in which one ``make signoff`` signs off both levels since
signoff-6, and the first since the sample FIFO write hold of commit 732ac35.
Both release runs passed on the same layouts, and release 1.3 is cut from
this run.

The top's ECO acted in each of its blocks but two. It put a
``sg13g2_buf_4`` behind four outputs of partition 1 (``drain_pixel[7]``,
``[10]``, ``[11]``, ``[12]``; FLW-0989 counted 12 drivers and 4 partition
outputs over their limits), two ``sg13g2_buf_8`` in front of partition 1's
last clock feed buffer and one in front of partition 2's (FLW-0976), two
``sg13g2_buf_1`` in front of the divider's clock pin (FLW-0977), and 15
hold delay cells at the weight SRAMs' pins and two scan inputs (FLW-0990,
FLW-0992). Its block for registers on long clock branch nets found none (no
FLW-0987) and it shortened no delay cell (FLW-0985: 0); both are checks that
run on every layout.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-8
     - signoff-9
   * - top sign-off
     - FAIL: lvs, electrical, levels; open: drc, clocks
     - PASS, 30 checks
   * - divider port skew in shift (slow)
     - 1.274 ns, FAIL
     - 1.178 ns
   * - worst slew in the top (slow)
     - 2.538 ns at a partition output's loads, FAIL
     - 0.424 ns at an SRAM input
   * - core_clk skew, core and control together (slow)
     - 0.853 ns, 0.853 ns, FAIL
     - 0.644 ns, 0.702 ns
   * - core and control together (fast)
     - 0.523 ns
     - 0.430 ns
   * - DRC of the top
     - killed (partitions checked flat)
     - pass, partitions and SRAMs as black boxes
   * - top setup, hold (sign-off)
     - +0.095, +0.023 ns
     - +0.095, +0.023 ns
   * - flat timing, setup and hold
     - +0.157, +0.027 ns
     - +0.157, +0.027 ns
   * - top power on the workload (typical)
     - 75.6 mW, partitions left out
     - 210.6 mW, each partition at 33.73 mW
   * - top IR drop, VDD and VSS
     - 0.940%, 0.142%
     - 0.936%, 0.142%
   * - ``make signoff``
     - 2 h 26 min 39 s, exit status 2
     - 1 h 56 min 49 s, exit status 0

The top's static drop on ``VDD`` is 0.936% (11.23 mV) against 0.438% in
signoff-7. Its worst node is the Metal1 rail of the row at y 1,995.84 um,
the first row above the partitions, at ``clkbuf_4_0_0_core_clk`` (2,000.4,
1,996.3); signoff-7's worst node lay in the same row, at x 3,299. Signoff-8,
whose power check counted no partition, read 0.940% at a clock buffer of the
same row, so the partitions' currents barely reach that node and the rise
came with signoff-8's layout. The cause was not traced. The figure is within the
top's 1.5% share, and the sum of both levels is 0.989% against 3%.

Margins stay thin: 0.022 ns on the divider's port skew in shift and 0.098 ns
on the core and control window at the slow corner, with about 0.10 ns for
each buffer at the divider.
