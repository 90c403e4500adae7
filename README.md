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

![grd_top placed, partitions along the south edge](runs/grd_top_placed.png)

The specification, the interface description and the review table are in
`doc/`. The runs behind every figure are in `runs/`.

## Targets and results

Figures on the top level's layout rest on the partition's timing views and
abstract, so they are estimates until flat timing of both levels confirms
them.

| target | goal | measured | run | commit |
|---|---|---|---|---|
| core cycles per sample (`workload`) | at most 4 | 4 | CI bench | a6678ea |
| field to `pix_last` (`workload`) | at most 55.5 us | 54.603 us | CI bench | a6678ea |
| RTL line and branch coverage | 90% | 99.6%, 97.2% | bench | 5f2f580 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | CI mutants | a6678ea |
| placed cells, all levels | about 78,000 (plan) | 140,470 | partition-1, top-1 | 5f2f580 |
| `grd_partition` placed setup WNS, slow | at least -0.5 ns | +0.19 ns | partition-1 | ea4d5f3 |
| `grd_top` placed setup WNS, slow | at least -0.5 ns | +1.12 ns on clock-tree views, +0.30 ns on routed views (estimates) | top-1, top-2 | 5f2f580, 4ce95db |
| `grd_partition` utilization, cells and SRAMs | 53% | 53.4% | partition-1 | ea4d5f3 |
| `grd_partition` routed setup and hold, sign-off | at least 0 | met, -0.018 ns hold at one pin | partition-2 | fa00e59 |
| `grd_partition` routing DRC (detailed router) | 0 | 0 | partition-2 | fa00e59 |
| `grd_partition` LVS and static IR drop (sign-off) | pass | pass | partition-2 | fa00e59 |
| scan chains shifted at 25 MHz, placed netlists | 8 of 8 | 8 of 8 after the fix of review row 17 | scan shift | d28ddc7 |
| control outputs known after reset (Icarus) | all | all 13 | four-state | d28ddc7 |

The planned size did not hold. The partitions alone place 81,000 cells, so
`KERNEL_PHASES` is set to 8, the value that comes nearest, and the
specification's size section gives the corrected plan.

## Status

Closed: the specification, interface description and review table; the
reference model; the full RTL of both levels; the self-checking top-level
bench with its ten runs; mutants and coverage; `KERNEL_PHASES` from the cell
counts; the constraints of both levels in both modes; both levels placed on
their designed floorplans at 100 MHz; the partition routed, streamed to GDS
and run through `signoff run` whole (record `partition-2`); the scan shift
simulation and the four-state simulation, which run in CI on the placed
netlists.

Open, each with its figure in `signoff/pending` or the run records:

- The partition misses hold by 18 ps and the slew limit by 48 ps at one SRAM
  data input each. Both wait for an ECO stage on the routed database.
- The top is not yet routed and has no GDS or hand-off views. Its first clock
  tree (top-2) clocked the partitions about 1 ns late, with 6 ns of hold
  violations at their inputs; the tree is now built without macro insertion
  padding. The next run (top-3) then showed hold misses of up to 3.9 ns inside
  the control domain, which come from the mixed-corner latency of the divided
  clock in the flow's two-corner session. The top's sign-off run and the
  summed IR drop are still to come; the flat timing and clock scripts exist
  and fail on the top's clock tree (record flat-1).
- The top holds `scan_enable` at 0 from its clock tree on, so hold on the
  shift paths of the top is repaired only in the partitions and is judged in
  shift mode by the sign-off command, which has not run on the top.
- CI takes about 45 minutes on this machine, above the 20 it aims at, because
  it places both levels from a clean checkout.
- Four mutants survive: a bit that lands only in the dropped fraction of a
  product, two synchronizer stages and a sample clear stage that lose their
  reset but are clocked to their reset value while reset is held, and a
  partition clock gate whose inverted test enable keeps a disabled partition's
  clock running. None changes a port.
- The sample clear synchronizer and the reset-domain crossing that it fixes are
  judged by the bench's deflection monitor only, since the sign-off crossing
  check does not judge reset-domain crossings.

The design is not signed off.

## Tools

The project needs the `signoff` command installed on this machine, which is its
sign-off: it judges function, logic, timing, layout and the decks, and only
its SIGNOFF PASS counts. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`,
default `/opt/orfs/flow`), the IHP SG13G2 PDK (`$PDK_ROOT`, default
`/opt/pdk`), Yosys with its built-in `read_slang`, Verilator, KLayout and
Python 3.

## Use

    make ci                  # the test command: every check of a landing
    make bench               # the top-level bench through the sign-off command
    make lint                # Verilator lint of the RTL
    make partition-place     # the partition through placement
    make partition-views     # the partition to GDS and its timing views
    make top-place           # the top through placement
    make partition-picture top-picture
    make placed-netlists scan-shift four-state TOP_NETLIST=... PARTITION_NETLIST=...

`make ci` runs `scripts/ci_checks.sh`: the generated test cases against the
model; the bench, coverage and mutants of the top and the bench of the partition through
`signoff run --only`; the partition through placement with the project's
floorplan and placed checks and the cases each must reject; the top through
placement; `signoff run --early` on both levels; and the scan shift and
four-state simulations of the placed netlists. Every result goes into
`build/`, and a stage runs again only when the content of its inputs changes.
