=========
signoff-7
=========

The first full run after the RTL change of commit 732ac35. A sample soft reset
with ``sample_clk`` stopped after edge E - 3 of a field let the generator,
which that reset clears only synchronously on the third edge after it, write
the aborted field's end entry into the sample FIFO, whose write side the reset
synchronizer had already released on the second. The next field then ended at
once, overflowed the FIFO and was reported valid with a wrong image. The
sample FIFO now takes no write until ``sample_alive`` is high, which happens
on the edge after the clear has acted. The top-level bench's ``reset_sample``
run stops or pauses ``sample_clk`` after edge E - 3, pulses the reset, and
checks the next field exactly. On the RTL of commit 08449c8 it fails
(``field record 8: 1 beats before its last step``, the image wrong at pixel
1,562, and ``no_write_when_full`` firing), and on 732ac35 it passes. The
partition's RTL did not change.

One clean clone with an empty ``build/`` ran ``make partition-views-eco``
(from 02:58 UTC), ``make top-views`` (from 03:27) and then ``make signoff``
(from 06:38:38), on a machine shared with CI and development builds. The
clone stood at 08449c8 for the partition's flow. It was moved to 732ac35 before
the top's flow and to 074c745 (bench and documents) during it. None of these
commits changes an input of the partition's flow, and after 732ac35 none
changes an input of either flow. ``make signoff`` found every stage's inputs
unchanged and ran only the sign-off steps.

.. list-table::
   :header-rows: 1

   * - step
     - result, wall time
   * - ``grd_partition`` flow, synthesis to views after the ECO
     - 02:58:11 to 03:41:10, 43 min (route 1,258 s, ECO 775 s, place 211 s)
   * - ``grd_top`` flow, synthesis to views after the ECO
     - 03:29:05 to 06:38:32, 3 h 09 min (route 5,606 s with four antenna
       rounds, ECO 2,480 s, place 1,352 s, finish 650 s, CTS 447 s, views
       430 s, synthesis 294 s)
   * - ``signoff run`` on ``grd_partition``
     - ``SIGNOFF PASS grd_partition: 29 passed``, 1,353 s. Every figure equals
       partition-5's: setup +0.457 ns, hold +0.030 ns, 33.73 mW on its own
       bench
   * - ``signoff run --release`` on ``grd_partition``
     - ``SIGNOFF PASS grd_partition: 30 passed``, 703 s, beside the top's run
   * - ``signoff run`` on ``grd_top``
     - ``SIGNOFF FAIL grd_top (not signed off): 28 passed; failed: drc,
       clocks``, 7,220 s (DRC ended 7,199 s after the start, its longest
       deck about 96 min); setup +0.260 ns, hold +0.041 ns, 211.2 mW,
       IR 0.438% VDD and 0.192% VSS, coverage 99.6% of lines and 98.9% of
       branches, mutants 28 of 30 and 20 of 20
   * - project scripts after it, one after the other
     - 09:01:37 to 09:58:30: IR sum pass (0.491% VDD, 0.245% VSS), flat
       timing pass (625 s), clock report pass (290 s), scan shift 8 of 8
       (276 s), four-state pass (131 s), stop-restart 3 of 3 seeds (1,818 s,
       of which 1,319 s building the netlist model), GDS structures pass
       (30 s), hand-off ``HANDOFF FAIL: grd_top: sign-off run grd_top says
       FAIL`` (243 s)
   * - ``make signoff`` in all
     - 06:38:38 to 09:58:30, 3 h 19 min 52 s, exit status 2
   * - strict antenna deck, beside the sign-off steps
     - ``ANTENNA-STRICT PASS: 2 gates, none over 220``, 2,986 s

No release was made from this run, and ``signoff run --release`` did not run on
the top, whose record run failed. The top missed one item of the clocks check
and one rule of DRC::

    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2098 ns (at most 1.2),
      u_clock_divider/divider_q$_DFF_PN0_/CLK at 1.74, mean 2.95; 1 of 352 port registers over
    fail rule/M3.b: 2 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.'
      at (0.42, 2335.80) in grd_top, (5383.58, 2336.28) in grd_top

The control taps of commit 378bce3 brought the control tree to 1.090 ns with
0.154 ns of skew (1.618 and 0.313 ns in signoff-6), and the core and control
window to 0.719 ns at the slow corner. Its late edge is now a core flop, so
the window no longer binds the divider feed, and the feed of 14 stages left
the divider 0.010 ns too early. The fix is in record top-14.

The two Metal3 markers lie at the west and east die edges, between a clock
pin and the signal pin on the next track: ``sample_clk`` (0.0 to 1.0 by
2335.89 to 2336.19 um) against ``sample_data[10]`` (top edge at 2335.72),
and ``pixel_clk`` (2335.89 to 2336.19) against ``deflect_x[11]`` (bottom edge
at 2336.36). The clock pins are placed 0.3 um wide, so a 0.2 um pin on the
next track, 0.42 um away, leaves 0.17 um where Metal3 needs 0.21. In
signoff-6 the pin placer had left those tracks free. The pin script now
keeps the tracks within 1 um of each clock pin free (commit 3329ec1);
this needs the top placed and routed again, which this run did not do.

The top's flow took more than twice signoff-6's time. Detailed routing ran
four antenna rounds (72, 12 and 2 violations before the last), each with a
full routing pass, and the machine was running CI and a second top build
during the route and the ECO.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-6
     - signoff-7
   * - top cell area
     - 1,091,004 um2
     - 1,105,800 um2 (66,075 instances without fill cells and macros)
   * - top setup, hold
     - +0.248, +0.052 ns
     - +0.260, +0.041 ns
   * - power
     - 208.9 mW
     - 211.2 mW
   * - top DRC
     - clean
     - 2 Metal3 spacing markers at clock pins
   * - core_clk insertion, skew (slow)
     - 3.265, 0.462 ns
     - 3.400, 0.719 ns
   * - ctrl_clk from the clock mux (slow)
     - 1.618, 0.313 ns
     - 1.090, 0.154 ns
   * - core and control together (slow, fast)
     - 1.268, 0.665 ns
     - 0.719, 0.453 ns
   * - sample_clk, pixel_clk insertion (slow)
     - 2.354, 0.723 ns
     - 2.530, 0.839 ns
   * - divider port skew, shift, slow
     - under 1.2 ns
     - 1.210 ns, FAIL
   * - ``core_cycles_per_sample`` (bench)
     - 4 (strobe spacing)
     - 4 (kernel unit, mean cycles per entry)
