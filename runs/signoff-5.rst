=========
signoff-5
=========

The run behind release 1.1: partition-4 and top-11. ``make signoff`` of
commit 705ccfb ran once, on a clean clone with an empty ``build/``, and
built both levels from RTL to GDS, their ECOs and hand-off views, ran
``signoff run --record`` whole on both levels and every project script. It
took about two hours beside a CI run and two release runs. The checkout was
not changed during the run. ``signoff run --release`` then ran on each level
in the same checkout, on the same layouts.

The partition's databases equal those of signoff-2 to signoff-4, and the
top's equal those of the top-11 build (record top-11) at the clock tree stage
and after the ECO, by MD5. The GDS files differ from top-11's only in the
time stamps of the library and structure records.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run`` on ``grd_partition``
     - ``SIGNOFF PASS grd_partition: 28 passed``; setup +0.313 ns, hold
       +0.030 ns, IR 0.065%, lines and branches 100%, mutants 29 of 30 and
       19 of 20
   * - ``signoff run`` on ``grd_top``
     - ``SIGNOFF PASS grd_top: 29 passed``; setup +0.129 ns, hold +0.051 ns,
       DRC and LVS clean, IR 0.418%, 221.2 mW, lines 99.6% and branches
       97.8%, mutants 28 of 30 and 20 of 20, 63,301 placed cells
   * - ``signoff run --release``, ``grd_partition``
     - ``SIGNOFF PASS grd_partition: 29 passed``, the record check among them
   * - ``signoff run --release``, ``grd_top``
     - ``SIGNOFF PASS grd_top: 30 passed``, the record check among them
   * - IR sum
     - pass: VDD 0.483%, VSS 0.166% against 3%
   * - flat timing, both modes, slow and fast
     - pass; setup +0.425 ns (func slow), hold +0.061 ns (fast), removal
       +0.292 ns (func fast); reset domains in four tables, all met
   * - clock report
     - pass at both corners; core and control flops together 0.725 ns (slow)
       and 0.381 ns (fast) against 0.8
   * - scan shift at 25 MHz, four-state
     - 8 of 8 chains, pass
   * - stop-restart on the final netlists, seeds 1 to 3
     - ``STOP-RESTART PASS``, 3 of 3 seeds
   * - hand-off set
     - ``HANDOFF PASS``
   * - strict antenna deck
     - pass: partition no item; top two gates at 200.7, within 220

Every step of ``build/signoff/summary.txt`` passed::

    pass signoff_partition
    pass signoff_top
    pass ir_sum
    pass flat_timing
    pass clock_report
    pass scan_shift
    pass four_state
    pass stop_restart
    pass handoff
    pass antenna_strict

The top's mutant draw differs from signoff-4's in one verdict. Mutant 16
(``u_sample_clear_sync.caught`` never reset) was set aside in signoff-4,
where sign-off's spread analysis of it ended with ``Property proved`` after
14 s. In this run that analysis stopped unfinished after 11.5 s, on a machine
shared with a CI run and the partition's release run, and the mutant counts
as a survivor, as the sign-off command documents for an analysis that does
not finish. The release run of the top, on the same commit with the machine
less loaded, finished that analysis and set mutant 16 aside again (29 of 30
caught). No bench run catches it. Mutants 10 and 15, survivors in signoff-4,
are caught by ``test_mode``.
