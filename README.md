# Peppermint-GRD

Peppermint-GRD is the gridding engine of a scanning transmission electron
microscope's scan controller. It drives the beam deflection along a spiral or
Lissajous trajectory, pairs each detector sample with the beam position that
produced it, and grids four detector channels into 64 x 64 images with a
separable 4 x 4 kernel. After each field it normalizes the sums and streams the
four images out, one 64-bit beat per pixel.

The design is built in IHP SG13G2 as a top level, `grd_top`, and four identical
hardened partitions, `grd_partition`, one per detector channel, with 20
two-port SRAMs in all. It runs at 100 MHz on `core_clk`, with a divided
`ctrl_clk` for the AXI4-Lite registers, and the asynchronous `sample_clk` and
`pixel_clk` of the digitizer and the frame-buffer link.

<img src="runs/grd_top_routed.png" width="720" alt="grd_top routed, partitions along the south edge">

The specification, the interface description, the integration reference and
the review table are in `doc/`. The runs behind every figure are in `runs/`.
The RTL was frozen at commit 5510d14, and commit 732ac35 changed the top's
RTL after the freeze for a failing bench case (specification, RTL freeze).
Releases are named by commit; release 1.3's notes are below.

## Targets and results

Figures come from run signoff-9, one `make signoff` from an empty `build/`
of commit 4176422, whose flow files are those of commit 8e541ff (record
signoff-9).

| target | goal | measured | run | commit |
|---|---|---|---|---|
| core cycles per sample entry taken by the kernel unit with the next entry waiting (`workload`, mean over eight entries) | at most 4 | 4.000 | signoff-9 bench | 4176422 |
| field to `pix_last` (`workload`) | at most 55.5 us | 54.603 us | signoff-9 bench | 4176422 |
| RTL line and branch coverage, top's bench | 90% | 99.6%, 98.9% | signoff-9 | 4176422 |
| RTL line and branch coverage, partition's bench | 90% | 100%, 100% | signoff-9 | 4176422 |
| mutants caught, all and control, top's draw | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; survivor 6 and mutant 16 proved equal (`make proofs`) | signoff-9 | 4176422 |
| mutants caught, all and control, partition's draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff-9 | 4176422 |
| placed cells, all levels | about 78,000 (plan) | 152,471 (4 x 21,825 and 65,171 at the top), spare and tie cells included | signoff-9 | 4176422 |
| spare cells, both levels | every register within about 100 um | 56 groups a partition, 130 at the top; 98.1 um at most outside the keep-outs | signoff-9 | 4176422 |
| `grd_partition` sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` 30 checks | signoff-9 | 4176422 |
| `grd_partition` setup and hold | at least 0 | +0.457 ns, +0.030 ns | signoff-9 | 4176422 |
| `grd_partition` static IR drop | at most 1.5% | 0.053% | signoff-9 | 4176422 |
| `grd_top` sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` 31 checks | signoff-9 | 4176422 |
| `grd_top` setup and hold | at least 0 | +0.095 ns, +0.023 ns | signoff-9 | 4176422 |
| `grd_top` static IR drop | at most 1.5% | 0.936% VDD, 0.142% VSS | signoff-9 | 4176422 |
| static IR drop of both levels added | at most 3% | 0.989% VDD, 0.195% VSS | signoff-9 | 4176422 |
| power on the workload, typical corner | report | 210.6 mW (partitions 33.7 mW each, from their own bench) | signoff-9 | 4176422 |
| flat timing, both levels, both modes, slow and fast | at least 0 | setup +0.157 ns, hold +0.027 ns, recovery +3.941 ns, removal +0.258 ns | signoff-9 | 4176422 |
| `core_clk` insertion and skew, slow | 5.1 ns, 0.8 ns | 3.641 ns, 0.644 ns | signoff-9 | 4176422 |
| `core_clk` and `ctrl_clk` flops together, slow | 0.8 ns | 0.702 ns (0.430 ns fast) | signoff-9 | 4176422 |
| `ctrl_clk` insertion and skew, slow | 2.7 ns, 0.5 ns | 1.122 ns, 0.275 ns from the clock mux; 3.445 to 3.720 ns from `core_clk` | signoff-9 | 4176422 |
| `sample_clk` insertion and skew, slow | 2.7 ns, 0.6 ns | 2.210 ns, 0.479 ns | signoff-9 | 4176422 |
| `pixel_clk` insertion and skew, slow | 2.7 ns, 0.5 ns | 0.723 ns, 0.040 ns | signoff-9 | 4176422 |
| strict antenna deck, both GDS | none over 220 | pass, 2 gates between 200 and 220 | signoff-9 | 4176422 |
| one definition of each kit cell in both GDS | every structure once | `GDS-STRUCTURES PASS`, both levels | signoff-9 | 4176422 |
| scan chains shifted at 25 MHz, final netlists | 8 of 8 | 8 of 8 | signoff-9 | 4176422 |
| control outputs known after reset (Icarus), final netlists | all | all | signoff-9 | 4176422 |
| stop-restart on the final netlists, 3 seeds | pass | 3 of 3 | signoff-9 | 4176422 |
| hand-off set and stand-alone SDCs | checked | `HANDOFF PASS` | signoff-9 | 4176422 |

The planned size did not hold. The partitions alone place 87,300 cells, so
`KERNEL_PHASES` is set to 8, the value that comes nearest, and the
specification's size section gives the corrected plan.

## Status

Both levels are signed off. Run signoff-9, one `make signoff` from an empty
`build/` of commit 4176422, gave `SIGNOFF PASS grd_partition: 29 passed` and
`SIGNOFF PASS grd_top: 30 passed` in both modes, and every project script
passed: IR sum, flat timing, the clock report, scan shift, four-state,
stop-restart, GDS structures, the strict antenna deck and the hand-off check.
signoff/pending is empty. `signoff run --release` on the same layouts
passes at both levels, and release 1.3, whose notes are below, is cut from
this run. The ECO blocks that signoff-9's layout needed are part of the flow
that `make signoff` runs; the tree holds no ECO script or metal patch outside
it.

Known weaknesses, none of them a failed check:

- Hold has 0.030 ns inside the partitions at their sign-off and 0.027 ns in
  flat timing at the fast corner of shift mode (signoff-9).
- The top is built on the partition's views from before its ECO, which differ
  from the hand-off views by a few picoseconds.
- DRC of both levels leaves the SRAMs as black boxes and does not check
  density.
- Registers in the partition's SRAM pin channels, which are kept clear of
  spare cells, lie up to 427 um from a spare group (670 of the partition's
  1,848 registers are inside a keep-out).
- Survivor 6 of the top's draw (bit 0 of a multiply lane's low partial
  product, inverted in the sum) never carries into the kept bits, and `make
  proofs` proves the lane's output unchanged. Top mutant 16
  (`u_sample_clear_sync.caught` never reset) is set aside by sign-off when its
  analysis of scan mode finishes and counts as a survivor when that analysis
  stops on a loaded machine; no bench run catches it. `make proofs` proves it
  equal at every output in functional mode: every register that
  `sample_clear` feeds is reset by `deflect_rst_n` or `sample_rst_n`, and a
  PDR proof of both synchronizers from a start of zeros shows that they agree
  whenever the deflection domain is out of reset. With test mode allowed, the
  same proof finds a counterexample, and whether the top's outputs then
  differ was not shown.
- The partition's own bench checks that `part_ready` rises on the 1,027th
  rising edge after `rst_n` rises in functional mode and on the 1,025th in
  test mode (interface description, Partition reset and ready), which kills
  mutant 4.
  Its `saturation` run sends a row between two drain operations, which the
  interface allows under two rules that the bench asserts, and kills mutant
  91. The second rule records a property of the frozen RTL: a row that
  enables a bank two cycles before a drain operation on that bank is lost.
  The top sends no row during a drain. The 16-cycle spacing of the first rule
  is taken from the top's gap and was not measured down to a minimum.
- The partition's power now comes from its own workload run (33.7 mW, against
  36.7 mW from the top's workload in signoff-5), and the top counts each
  partition with it.
- The stop-restart regression runs at zero delay without annotated timing, and
  judges lost or mispaired samples through exact images and the deflection
  monitor, not by counting samples.
- The sample clear synchronizer and the reset-domain crossing that it fixes are
  judged by the bench's deflection monitor only, since the sign-off crossing
  check does not judge reset-domain crossings.
- The timing views are scalar in the transition at each input. The
  partition's views take the clock transition of the top's partition clock
  buffers at its clock tree stage (0.126/0.143 ns at the slow corner, about
  20 ps under the 0.144/0.163 ns that the final layout of signoff-9 gives)
  and ideal data
  inputs, and their arcs were compared with flat timing at a few pins only
  (integration reference, Timing views). The fast views pair standard cells
  at -40 C with the SRAM's only fast model at -55 C and are marked as
  estimates.
- The divider's port skew in `shift` and the core and control window leave
  little margin: 0.022 ns and 0.098 ns at the slow corner in signoff-9, and
  each buffer at the divider moves both by about 0.10 ns.
- The top's static drop on `VDD`, 0.936% in signoff-9 against 0.438% in
  signoff-7, peaks on the Metal1 rail of the first row above the partitions
  (y 1,995.84 um), at a clock buffer; its cause was not traced. It is within
  the top's 1.5% share (record signoff-9).
- The top's latest core registers sit behind three repeaters that the flow's
  clock net repair put on long branches of the tree (record top-15). The ECO
  makes room for them by delaying the earliest partitions' clocks rather
  than shortening those branches.
- `core_cycles_per_sample` comes from two short workload fields whose
  `sample_clk` (30 ns) and `pixel_clk` (10 ns) run outside their signed-off
  periods, which holds only because the bench runs without delays. It reads
  at least 3.000 whatever the kernel unit does below that, which cannot hide
  a miss of its goal. A kernel unit slowed by one cycle an entry read 5.000.
- The `reset_sample` cases that stop `sample_clk` after edge E - 3 find that
  edge from the deflection port, taking four edges from emission to the port.
  No check at the ports confirms that the stop fell on E - 3, so a change of
  the deflection pipeline's depth would move the case without failing it.

## Release 1.3

Release 1.3 is the commit that carries these notes. Its flow, design and
bench files are those of commit 8e541ff, which signoff-9 built from commit
4176422; later commits change only documents, records and signoff/pending. A
release runs `signoff run --release` on each level after `make signoff`, on
the same layouts, since the command compares its figures with the record
that `--record` wrote and refuses both flags in one run.

- Runs behind it: signoff-9 (`make signoff` from an empty `build/`, 1 h 56
  min 49 s after the flows of both levels, which took 2 h 23 min), with
  `signoff run --release` on both levels (`SIGNOFF PASS grd_partition: 30
  passed`, `SIGNOFF PASS grd_top: 31 passed`).
- Changes from release 1.2: the sample FIFO takes no write until the sample
  domain is seen ready (commit 732ac35, after the RTL freeze), so a sample
  soft reset with `sample_clk` stopped or slow aborts the field and the next
  one is exact, with the bench's `reset_sample` cases for it; the kernel
  unit's throughput figure from the bench; the control clock split into
  taps beside the clock mux; the top's ECO buffers the divider's clock pin,
  lengthens the clock feeds of partitions 1 and 2 and buffers partition
  outputs over their limits; the pin placer keeps the tracks beside the
  clock pins free; and `make signoff` runs the layout scripts beside the
  sign-off runs. The core and control flops now meet their shared 0.8 ns
  skew budget (0.702 ns at the slow corner, 1.268 ns in release 1.2), so
  every project script passes. Both levels' layouts changed.
- Hand-off set (`make handoff`, `build/handoff/`): as in release 1.2, for
  `grd_partition` and `grd_top`, GDS, LEF abstract with antenna figures,
  Liberty at the slow, typical and fast corners (each written with one corner
  loaded and that corner's extraction), the final netlist with scan, spare
  cells and antenna diodes, SPEF, and stand-alone SDCs of `func` and `shift`
  whose port budgets name their reference register. `MANIFEST.rst` lists
  every file with its SHA-256, the commit, the runs and the models behind
  each view. `doc/integration.rst` is the chip team's reference, with
  signoff-9's figures.
- Known weaknesses: as listed under Status.

## Release 1.2

Release 1.2 is commit 4422534, the first that carries these notes. Its
flow, design and bench files are those of commit 9c665be, which signoff-6 built; later commits
change only documents, records, the floorplan check's count of scan flops
(which `make signoff` does not run), CI and the view comparison targets.

- Runs behind it: signoff-6 (`make signoff` of 9c665be from an empty
  `build/`, partition-5 and top-12, 3 h 25 min 30 s: the flow of both levels 1 h 41 min, the top's sign-off 67 min), with `signoff run --release`
  on both levels (`SIGNOFF PASS grd_partition: 30 passed`, `SIGNOFF PASS grd_top: 31 passed`).
- Changes from release 1.1: spare cells at both levels, timing views at their
  own corners' extraction with a stated clock transition at the partition's
  clock pin, antenna figures in both abstracts, one definition of each kit
  cell in the top's GDS, the partition's own bench, the proof of top mutant
  16, and time stamps for every stage and sign-off step. Both levels'
  layouts changed (spare cells, and the top's tree, ECO and antenna repair on
  the new views).
- Hand-off set (`make handoff`, `build/handoff/`): for `grd_partition` and
  `grd_top`, GDS, LEF abstract with antenna figures, Liberty at the slow,
  typical and fast corners (each written with one corner loaded and that
  corner's extraction), the final netlist with scan, spare cells and antenna
  diodes, SPEF, and stand-alone SDCs of `func` and `shift` whose port budgets
  name their reference register. `MANIFEST.rst` lists every file with its
  SHA-256, the commit, the runs and the models behind each view.
  `doc/integration.rst` is the chip team's reference.
- Known weaknesses: as listed under Status.

Release 1.1 is commit 5958b76, whose flow, design and bench files are those
of commit 705ccfb (run signoff-5). Release 1.0 is commit c9341b5, which holds
its notes; its flow is that of commit 1450695, where signoff-4 finished, and
it missed the budget of the core and control flops together (0.920 ns against
0.8). Earlier notes named these releases by tags that are not part of the
history.

## Tools

The project needs the `signoff` command installed on this machine, which is its
sign-off: it judges function, logic, timing, layout and the decks, and only
its SIGNOFF PASS counts. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`,
default `/opt/orfs/flow`), the IHP SG13G2 PDK (`$PDK_ROOT`, default
`/opt/pdk`), Yosys with its built-in `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3. The top's ECO stage and the view stages of both levels
run the sign-off command's parasitics check to read its extraction of the
routed layout at each corner.

The project's own scripts stand beside the sign-off command and check what it
does not: `scripts/flat_timing.tcl` (flat timing of both levels' final
netlists and SPEF in OpenSTA, both modes, slow and fast corners, with
recovery and removal for each reset domain), `scripts/clock_report.tcl`
(insertion and skew of each clock against the specification's clock
budgets, and of the core and control flops together), `scripts/scan_shift.py`
(shift through every scan chain at 25 MHz), `scripts/four_state.sh` (control
outputs after reset in Icarus), `scripts/ir_sum.py` (the static IR drop of
both levels added against 3%), `scripts/antenna_strict.sh` (the kit's antenna
deck made stricter at partition edges, on both levels' GDS),
`scripts/stop_restart_final.py` (the bench's stop-restart run on the final
netlists of both levels), `scripts/handoff.py` (the hand-off set, its
stand-alone constraints and manifest), `scripts/gds_structures.py` (every
structure of both GDS files, and one definition of each kit cell),
`flow/scripts/abstract_antenna.py` (the abstracts' antenna figures against
the layout), `flow/scripts/check_spares.tcl` (the spare cells' count, ties
and dont_touch, in the placed checks of both levels),
`scripts/view_compare.py` (the timing views against flat timing),
`tests/proofs/mutant_equiv.sh` (an equivalence proof of a surviving mutant)
and `tests/proofs/sample_clear_equiv.sh` (the proof of top mutant 16). Each
has a case in `tests/cases/` on which it is seen to fail.

## Use

    make ci                  # the test command: every check of a landing
    make signoff             # both levels to GDS and views, the sign-off command and the project's scripts
    make handoff             # the hand-off set of both levels with its manifest, in build/handoff
    make bench               # the top-level bench through the sign-off command
    make lint                # Verilator lint of the RTL
    make proofs              # equivalence proof of a surviving mutant, and a changed one it must reject
    make partition-views-eco # the partition to GDS, its ECO and its hand-off views
    make top-views           # the top to GDS, its ECO and its hand-off views
    make flat-timing clock-report antenna-strict stop-restart-final
    make partition-picture top-picture top-routed-picture partition-spares-picture top-spares-picture
    make gds-structures      # structures of both GDS files, in build/gds_structures
    make view-timing view-pins  # the timing views against flat timing, and the top's hold at the partition pins
    make placed-netlists scan-shift four-state TOP_NETLIST=... PARTITION_NETLIST=...

`make ci` runs `scripts/ci_checks.sh`: the generated test cases against the
model; the IR sum, strict antenna and GDS structure scripts on their cases;
the bench, coverage and mutants of the top and of the partition, each on its
own bench, through `signoff run --only`; the mutant proofs; the partition
through placement with the project's floorplan and placed checks (spare cells
included) and the cases each must reject; the top through placement, whose
report holds its spare count; `signoff run --early` on both levels; and the
scan shift and four-state simulations of the placed netlists. `.ci/run` on
a clean clone of commit 8638ae7 (release 1.3) with an empty `HOME` passed 19
of 19 steps in 2,271 s, with nothing else running on the machine.

`make signoff` builds the partition (synthesis to GDS, then an ECO on the
routed layout and the hand-off views, one corner a session) and the top on
the partition's views (to GDS, an ECO on the sign-off command's extraction,
and its views), and runs `signoff run` whole on the partition and then on the
top (`SIGNOFF_FLAGS`, default `--record`), since the top's LVS, levels, DRC
and power checks take the partition from its report. Beside those two runs,
one after another, run the flat timing, clock report, scan shift, four-state,
stop-restart and GDS structure scripts on the final layouts and netlists, and
beside them the strict antenna deck on both GDS. The IR sum and the hand-off
set, which read both reports, come last. It writes `build/signoff/summary.txt` with each step's
result and duration, logs the start and duration of every flow stage, and
fails if any step fails. In signoff-9 it took 1 h 56 min 49 s after the
flows (the partition's 33 min, the top's 1 h 59 min, partly side by side): the
partition's sign-off 16 min, then the top's 98 min (DRC 5,871 of its
5,886 s), with the scripts (40 min) and the strict antenna deck (37 min)
beside them, and the IR sum and hand-off check 3 min at the end (record
signoff-9). Every result goes
into `build/`, and a stage runs again only when the content of its inputs
changes, wherever the checkout lies; at fixed thread counts the flow gives
the same databases bit for bit (records signoff-2, signoff-6 and signoff-9).

Open items of the sign-off command and of the project's scripts are listed in
`signoff/pending`, one a line, with the figure that misses.
