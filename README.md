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
The RTL is frozen at commit 5510d14 (specification, RTL freeze). Release 1.1
is tagged `v1.1`; its notes are below.

## Targets and results

Every figure below comes from signoff-5 (partition-4 and top-11): one `make
signoff` of commit 705ccfb from an empty `build/` (record signoff-5).

| target | goal | measured | run | commit |
|---|---|---|---|---|
| core cycles per sample (`workload`) | at most 4 | 4 | signoff-5 bench | 705ccfb |
| field to `pix_last` (`workload`) | at most 55.5 us | 54.603 us | signoff-5 bench | 705ccfb |
| RTL line and branch coverage | 90% | 99.6%, 97.8% | signoff-5 | 705ccfb |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (29 of 30 in the release run, which set 16 aside); survivor 6 proved equivalent (`make proofs`) | signoff-5 | 705ccfb |
| placed cells, all levels | about 78,000 (plan) | 148,129 (4 x 21,207 and 63,301) | signoff-5 | 705ccfb |
| `grd_partition` sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `--release` 29 checks | signoff-5 | 705ccfb |
| `grd_partition` setup and hold | at least 0 | +0.313 ns, +0.030 ns | signoff-5 | 705ccfb |
| `grd_partition` static IR drop | at most 1.5% | 0.065% | signoff-5 | 705ccfb |
| `grd_top` sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` 30 checks | signoff-5 | 705ccfb |
| `grd_top` setup and hold | at least 0 | +0.129 ns, +0.051 ns | signoff-5 | 705ccfb |
| static IR drop of both levels added | at most 3% | 0.483% (VDD), 0.166% (VSS) | signoff-5 | 705ccfb |
| power on the workload, typical corner | report | 221.2 mW (partitions 36.7 mW each) | signoff-5 | 705ccfb |
| flat timing, both levels, both modes, slow and fast | at least 0 | met; worst setup +0.425 ns, hold +0.061 ns, removal +0.292 ns | signoff-5 | 705ccfb |
| recovery and removal per reset domain, both modes and corners | at least 0 | 12 domains, all met; worst removal +0.292 ns (fast) | signoff-5 | 705ccfb |
| `core_clk` insertion and skew, slow | 5.1 ns, 0.8 ns | 3.255 ns, 0.573 ns | signoff-5 | 705ccfb |
| `core_clk` and `ctrl_clk` flops together, slow | 0.8 ns | 0.725 ns; 0.381 ns fast | signoff-5 | 705ccfb |
| `ctrl_clk` insertion and skew, slow | 2.7 ns, 0.5 ns | 1.109 ns, 0.079 ns from the divider; 3.435 to 3.513 ns from `core_clk` | signoff-5 | 705ccfb |
| `sample_clk` insertion and skew, slow | 2.7 ns, 0.6 ns | 2.253 ns, 0.413 ns | signoff-5 | 705ccfb |
| `pixel_clk` insertion and skew, slow | 2.7 ns, 0.5 ns | 0.723 ns, 0.034 ns | signoff-5 | 705ccfb |
| strict antenna deck, both GDS | none over 220 | none; 2 gates at 200.7 (top), 0 over 200 (partition) | signoff-5 | 705ccfb |
| scan chains shifted at 25 MHz, final netlists | 8 of 8 | 8 of 8 | signoff-5 | 705ccfb |
| control outputs known after reset (Icarus), final netlists | all | all | signoff-5 | 705ccfb |
| stop-restart on the final netlists, 3 seeds | pass | 3 of 3 | signoff-5 | 705ccfb |
| hand-off set and stand-alone SDCs | checked | `HANDOFF PASS`: both levels; stand-alone SDCs read with no message and agree with the project SDC | signoff-5 | 705ccfb |

The planned size did not hold. The partitions alone place 84,800 cells, so
`KERNEL_PHASES` is set to 8, the value that comes nearest, and the
specification's size section gives the corrected plan.

## Status

The design is signed off. One `make signoff` of commit 705ccfb, from a clean
clone with an empty `build/`, built both levels from RTL to GDS, their ECOs
and hand-off views, gave `SIGNOFF PASS` for `grd_partition` (partition-4) and
`grd_top` (top-11) in `func` and `shift` at the slow, typical and fast
corners, and every project script passed (run signoff-5). `signoff/pending`
is empty. The flow gives the same databases bit for bit at its fixed thread
counts (records signoff-2 and signoff-5).

Closed since release 1.0: the core and control flops together span 0.725 ns
at the slow corner against 0.8 (0.920 in top-10). Each register that the tree
builder had hung on a branch net beside tree buffers gets a leaf buffer of
its own, and the divider feed has fifteen stages instead of sixteen, which
leaves the divider's port skew in `shift` at 1.068 ns against 1.2 (record
top-11). The top's ECO reads slew 10% under the cells' limit, since setup
sizing after its read had pushed one net 0.02 ns over. The test-mode run now
catches the top's mutants 10 and 15.

Known weaknesses, none of them a failed check:

- Hold has 0.030 ns inside the partitions at their sign-off and 0.061 ns in
  flat timing at the fast corner (signoff-5).
- The top is built on the partition's views from before its ECO, which differ
  from the hand-off views by at most 3 ps.
- DRC of both levels leaves the SRAMs as black boxes and does not check
  density.
- The top's GDS holds every shape of the SRAM cells twice, from the kit's
  layout and from the partition's, which coincide.
- Two mutants of the top's draw survive, and two of the partition's. Bit 0 of
  a multiply lane's low partial product, inverted in the sum, never carries
  into the kept bits, and `make proofs` proves the lane's output unchanged
  (survivor 6). Two more of the top's draw act on partition 0 only while its
  reset request is asserted: its synchronizer's second stage without reset
  (10) and the inverted test enable of its clock gate (15). The test-mode run
  now catches both. It asserts partition 0's request in functional mode, goes
  back to test mode, where the partition's reset follows `rst_n` and its
  clock runs, and reads STATUS before and after the 1,024 clearing cycles.
  With 10 the partition never took the reset and shows ready at once. With 15
  its clock stays stopped until its enable is set, and it is not ready 1,100
  cycles after its reset ended. Signoff-5 catches 10 and 15 in
  `test=test_mode`, and 28 of 30 and 20 of 20 in all, with survivors 6 and
  16 (below).
- The partition's draw leaves its synchronizer's first stage without reset (4)
  and `drain_address_in == 12'd0` stuck at 1 in `drain_first` (91). Mutant 4
  releases every partition's reset one gated clock cycle early. The
  specification gives that count but not the latency from `part_ready` to
  STATUS, and the mutant is in all four partitions, so no run compares one
  with another, and no run checks the cycle. Only the partition's own pins
  show it. From the rise of its `rst_n` pin, partition 0 raises `part_ready`
  on the 1,027th gated clock edge in functional mode and on the 1,025th in
  test mode, which bypasses the synchronizer. With mutant 4 the functional
  count is 1,026, the specification's two stages plus its 1,024 clearing
  cycles, so a check of the absolute count would pass the mutant and fail the
  design. The two stages alone do fix the difference between the modes. A
  check of that difference on partition 0's pins, tried in the bench, caught
  mutant 4 in `test_mode`, with 30 of 30 and 19 of 20 caught in the
  partition's draw, and passed on the partition's synthesized netlist. It was
  reverted, because sign-off's design check rejects a bench that reaches
  inside `dut` at both levels, and the top's mutant bench is built on a
  flattened top that has no `u_partition0`. Mutant 91 clears `part_saturated`
  on every drain operation instead of only pixel 0's. That changes the
  partition's ports only if a value sum saturates between two drain
  operations, and the top sends no row to a partition while its drain runs.
  That is argued from the drain and the field control, and was measured but
  not proved. A monitor bound into each partition for one build, not kept, saw
  no row between the first and last drain operations on any of the eleven
  bench runs, and at least 76 core cycles from a drain operation to the next
  row. Both mutants change the partition's own ports, so neither can be proved
  equivalent there, and no proof at the top was made.
- The stop-restart regression runs at zero delay without annotated timing, and
  judges lost or mispaired samples through exact images and the deflection
  monitor, not by counting samples.
- The sample clear synchronizer and the reset-domain crossing that it fixes are
  judged by the bench's deflection monitor only, since the sign-off crossing
  check does not judge reset-domain crossings.
- In signoff-5 the top's mutant 16 (`u_sample_clear_sync.caught` never
  reset) counts as a survivor, because sign-off's analysis of it stopped
  unfinished on a loaded machine. In signoff-4 and in the release run of
  signoff-5 the same analysis finished and set the mutant aside (29 of 30
  caught, record signoff-5). No bench run catches it, so the verdict depends
  on the machine's load.
- The timing views are scalar in the transition at each input. The
  partition's views take the clock transition of the top's partition clock
  buffers at its clock tree stage and ideal data inputs, and their arcs were
  compared with flat timing at a few pins only (integration reference, Timing
  views).
- The divider's port skew in `shift` (1.068 ns against 1.2) and the core and
  control window (0.725 ns against 0.8) leave 0.13 and 0.075 ns, and each
  stage of the divider feed moves both by 0.10 ns.

## Release 1.1

Release 1.1 is tagged `v1.1`. Its flow, design and bench files are those of
commit 705ccfb; later commits up to the tag change only documents, records
and `signoff/pending`. A release runs `signoff run --release` on each level
after `make signoff`, on the same layouts, since the command compares its
figures with the record that `--record` wrote and refuses both flags in one
run.

- Runs behind it: signoff-5 (`make signoff` of 705ccfb from an empty `build/`,
  partition-4 and top-11), with `signoff run --release` on both levels
  (`SIGNOFF PASS grd_partition: 29 passed`, `SIGNOFF PASS grd_top: 30 passed`, the record
  check among them). The records top-9 to top-11 give the clock tree work.
- Changes from release 1.0: the top's clock tree after the builder and its
  ECO's slew read (record top-11), the test-mode run of the bench, and the
  empty `signoff/pending`. The partition's layout is unchanged.
- Hand-off set (`make handoff`, `build/handoff/`): for `grd_partition` and
  `grd_top`, GDS, LEF abstract, Liberty at the slow, typical and fast corners
  (each written with one corner loaded), the final netlist with scan and
  antenna diodes, SPEF, and stand-alone SDCs of `func` and `shift` whose port
  budgets name their reference register. `MANIFEST.rst` lists every file with
  its SHA-256, the commit, the runs and the models behind each view. The SRAM
  has Liberty at all three corners, and the slow and fast views rest on the
  nominal extraction and are marked as estimates. `doc/integration.rst` is the
  chip team's reference.
- Known weaknesses: as listed under Status.

Release 1.0 (tag `v1.0`, commit 1450695, run signoff-4) missed the budget of
the core and control flops together (0.920 ns against 0.8).

## Tools

The project needs the `signoff` command installed on this machine, which is its
sign-off: it judges function, logic, timing, layout and the decks, and only
its SIGNOFF PASS counts. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`,
default `/opt/orfs/flow`), the IHP SG13G2 PDK (`$PDK_ROOT`, default
`/opt/pdk`), Yosys with its built-in `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3. The top's ECO stage runs the sign-off command's
parasitics check to read its extraction of the routed layout.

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
stand-alone constraints and manifest) and `tests/proofs/mutant_equiv.sh` (an
equivalence proof of a surviving mutant). Each has a case in `tests/cases/` on
which it is seen to fail.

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
    make partition-picture top-picture top-routed-picture
    make placed-netlists scan-shift four-state TOP_NETLIST=... PARTITION_NETLIST=...

`make ci` runs `scripts/ci_checks.sh`: the generated test cases against the
model; the IR sum and strict antenna scripts on their cases; the bench,
coverage and mutants of the top and the bench of the partition through
`signoff run --only`; the mutant proofs; the partition through placement with
the project's floorplan and placed checks and the cases each must reject; the
top through placement; `signoff run --early` on both levels; and the scan
shift and four-state simulations of the placed netlists. It takes about 16
minutes on this machine.

`make signoff` builds the partition (synthesis to GDS, then an ECO on the
routed layout and the hand-off views, one corner a session) and the top on
the partition's views (to GDS, an ECO on the sign-off command's extraction,
and its views), runs `signoff run` whole on both levels (`SIGNOFF_FLAGS`,
default `--record`), and then the IR sum, flat
timing, clock report, scan shift, four-state and stop-restart scripts on the
final layouts and netlists and the hand-off set, with the strict antenna deck
on both GDS beside them. It writes `build/signoff/summary.txt` and fails if
any step fails. Every result goes into `build/`, and a stage runs again only
when the content of its inputs changes; at fixed thread counts the flow gives
the same databases bit for bit (record signoff-2).

Open items of the sign-off command and of the project's scripts are listed in
`signoff/pending`, one a line, with the figure that misses.
