===========
Integration
===========

``grd_top`` is delivered as a hard macro of 5,384 x 2,692 um in IHP SG13G2,
with its four ``grd_partition`` blocks and 20 two-port SRAMs inside. It runs
from one 1.2 V supply pair, takes three clock ports and one reset, and is timed
in two modes, ``func`` and ``shift``. This document gives what a chip team
needs to place, connect and time it. The function and the registers are in the
specification and the interface description.

Figures come from the final layouts of run signoff-9, one ``make signoff``
from an empty ``build/`` of commit 4176422, whose flow files are those of
commit 8e541ff, unless another run is named beside them. Both levels gave
SIGNOFF PASS in that run.

Hand-off set
============

``make handoff`` collects both levels' final views into ``build/handoff/``,
one folder a level, and writes ``build/handoff/MANIFEST.rst``. The manifest
gives every file's size and SHA-256, the commit and the state of the working
tree, the run, the sign-off runs on the same database with the inputs they
read, and the models behind each view.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written from
   * - layout
     - ``LEVEL.gds``
     - the routed layout after its ECO, with the SRAMs and, for the top, the
       partitions merged in
   * - abstract
     - ``LEVEL.lef``
     - the same layout, with every layer it uses obstructed and the antenna
       figures of each signal pin
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - one session a corner, with that corner's Liberty alone and the
       sign-off command's extraction at that corner, see Timing views
   * - netlist
     - ``LEVEL.v``
     - the final netlist, scan chains included
   * - parasitics
     - ``LEVEL.spef``
     - the extraction of the final layout at nominal RC
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the project's SDC with every port budget resolved, see below

The project's SDC counts each port budget from the mean clock arrival at the
registers, which a procedure of the sign-off command measures on the loaded
layout. The hand-off SDC stands alone. Each budget names, by
``-reference_pin``, the register nearest that mean, found on the final
database with its SPEF at the slow corner, and the one number that the
constraints take from the mean (the tester clock latency of ``shift``) is
written out. Every corner then counts from that register's own clock arrival.
Sign-off measures the mean afresh at each corner and may pick another register
within the clock's skew. The first comment lines of each SDC say how it was
derived.

``make handoff`` reads each hand-off SDC in a fresh ``sta`` session on the
hand-off netlist, SPEF and Liberty views with the kit's standard-cell and SRAM
Liberty, fails on any message, on any file sourced from outside the level's
folder and on any environment variable read, and compares the arrival at every
input, the required time at every output and the worst slacks with those of
the project's SDC on the final database at the slow corner. On the layouts of
partition-3 and top-8, where the check was written, they agreed to 0.1 ps in
both modes of both levels; signoff-9 runs it on the layouts of this document.

Pins
====

Every signal pin of ``grd_top`` lies on the outline. Positions are pin
centres along the edge, measured from the lower left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position (um)
   * - north
     - Metal2
     - ``core_clk``, ``rst_n``, ``ctrl_phase`` and the AXI4-Lite slave
       (``axi_*``, 106 pins)
     - x 2,562.7 to 2,821.9; ``core_clk`` at 2,691.4
   * - west
     - Metal3
     - ``sample_clk``, ``sample_data[63:0]``, ``sample_valid``
     - y 2,013.9 to 2,512.0; ``sample_clk`` at 2,336.0
   * - east
     - Metal3
     - ``pixel_clk``, ``pix_data[63:0]``, ``pix_valid``, ``pix_last``,
       ``pix_ready``, ``deflect_x[15:0]``, ``deflect_y[15:0]``,
       ``deflect_strobe``
     - y 2,066.8 to 2,575.9; ``pixel_clk`` at 2,336.0
   * - south
     - Metal2
     - ``scan_mode``, ``scan_enable``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 840.5 to 4,983.8; ``scan_in[p]`` and ``scan_out[p]`` of partition p
       below that partition, the rest from 2,679 to 2,705
   * - inside
     - TopMetal1, TopMetal2
     - ``VDD``, ``VSS``
     - see Power

The clock pins and the scan pins of the partitions' chains are 0.3 um wide,
the other signal pins 0.2 um. No signal pin lies within 1 um of a clock pin
(the nearest, 1.01 um from ``sample_clk`` and from ``pixel_clk``).

Port timing
===========

Every input is driven by ``sg13g2_buf_4`` and every output drives 10 fF in
both modes, with a fanout of at most 8. Budgets are in ns, maximum and
minimum, outside the macro. "Mean arrival" is the mean clock arrival at the
registers of that clock inside ``grd_top``, which the clock insertion table
gives from the clock port.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - ``func``
     - ``shift``
     - counted from
   * - ``sample_data``, ``sample_valid``
     - in
     - 22.0 / 2.0
     - 22.0 / 2.0
     - ``func``: ``sample_clk`` at the port (source-synchronous);
       ``shift``: mean arrival of ``sample_clk``
   * - ``deflect_x``, ``deflect_y``, ``deflect_strobe``
     - out
     - 22.0 / 0.0
     - 22.0 / 0.0
     - as the sample inputs
   * - ``pix_ready``
     - in
     - 6.0 / 0.0
     - 6.0 / 0.0
     - mean arrival of ``pixel_clk``
   * - ``pix_data``, ``pix_valid``, ``pix_last``
     - out
     - 6.0 / 0.0
     - 6.0 / 0.0
     - mean arrival of ``pixel_clk``
   * - ``axi_*``, both directions
     - in, out
     - 8.0 / 0.0
     - 8.0 / 0.0
     - mean arrival of ``ctrl_clk``
   * - ``ctrl_phase``
     - out
     - 3.0 / 0.0
     - 3.0 / 0.0
     - mean arrival of ``core_clk``
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - 3.0 / 0.0
     - 10.0 / 0.0
     - mean arrival of ``core_clk``
   * - ``scan_in[5]``, ``scan_out[5]``
     - in, out
     - 3.0 / 0.0
     - 10.0 / 0.0
     - mean arrival of ``ctrl_clk``
   * - ``scan_in[6]``, ``scan_out[6]``
     - in, out
     - 3.0 / 0.0
     - 10.0 / 0.0
     - mean arrival of ``sample_clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - 3.0 / 0.0
     - 10.0 / 0.0
     - mean arrival of ``pixel_clk``
   * - ``scan_enable``
     - in
     - held at 0
     - held at 1
     -
   * - ``scan_mode``
     - in
     - held at 0
     - held at 1
     -
   * - ``rst_n``
     - in
     - 10.0 to every synchronizer's first stage, no hold check
     - 20.0 / 20.0
     - ``func``: the port; ``shift``: a tester clock in phase with the shift
       clocks, at the mean arrival of ``core_clk``

Both modes derate cells and nets by 5% early and late, the SRAMs and the
partitions included. Every path between ``core_clk`` or ``ctrl_clk`` and
``sample_clk`` or ``pixel_clk`` is bounded at 10 ns without clock latency and
has no hold check, since it passes a two-stage synchronizer or is read behind
one (specification, Clocks and resets).

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func`` period
     - ``shift`` period
     - uncertainty, setup / hold (``func``)
   * - ``core_clk``
     - port, north
     - 10 ns
     - 40 ns
     - 0.3 / 0.05 ns
   * - ``ctrl_clk``
     - generated at the clock mux ``u_clock_divider/u_ctrl_clock_mux/u_mux/X``
     - 20 ns, ``core_clk`` divided by 2
     - 40 ns, ``core_clk`` through the mux
     - 0.6 / 0.05 ns
   * - ``sample_clk``
     - port, west
     - 50 ns
     - 40 ns
     - 1.5 / 0.05 ns
   * - ``pixel_clk``
     - port, east
     - 13.333 ns
     - 40 ns
     - 0.4 / 0.05 ns

In ``shift`` every clock has 1.2 ns of setup and 0.05 ns of hold uncertainty,
and a virtual ``test_clk`` of 40 ns launches ``rst_n``.

Clock insertion
---------------

For balancing at the chip, the table gives each clock's arrival at its sinks
inside ``grd_top``, the partitions' flops included, from the clock port, with
the extracted parasitics of the final layouts. Earliest, latest and skew come
from the flat clock report of both levels (``make clock-report``), and the
mean arrival at the top's own registers from sign-off.

.. list-table:: Clock insertion, run signoff-9 (ns)
   :header-rows: 1

   * - clock
     - from
     - corner
     - earliest
     - latest
     - skew
     - mean arrival
     - budget, insertion / skew
   * - ``core_clk``
     - ``core_clk`` port
     - slow
     - 3.018
     - 3.662
     - 0.644
     - 3.108
     - 5.1 / 0.8
   * - ``core_clk``
     - ``core_clk`` port
     - fast
     - 1.376
     - 1.806
     - 0.430
     - 1.379
     - 5.1 / 0.8
   * - ``ctrl_clk``
     - ``core_clk`` port
     - slow
     - 3.445
     - 3.720
     - 0.275
     - 3.455
     - with ``core_clk``, 0.8 (0.702)
   * - ``ctrl_clk``
     - ``core_clk`` port
     - fast
     - 1.530
     - 1.671
     - 0.141
     - 1.484
     - with ``core_clk``, 0.8 (0.430)
   * - ``ctrl_clk``
     - clock mux output
     - slow
     - 0.848
     - 1.122
     - 0.275
     -
     - 2.7 / 0.5
   * - ``ctrl_clk``
     - clock mux output
     - fast
     - 0.393
     - 0.534
     - 0.141
     -
     - 2.7 / 0.5
   * - ``sample_clk``
     - ``sample_clk`` port
     - slow
     - 1.730
     - 2.210
     - 0.479
     - 2.056
     - 2.7 / 0.6
   * - ``sample_clk``
     - ``sample_clk`` port
     - fast
     - 0.854
     - 1.090
     - 0.236
     - 0.933
     - 2.7 / 0.6
   * - ``pixel_clk``
     - ``pixel_clk`` port
     - slow
     - 0.683
     - 0.723
     - 0.040
     - 0.677
     - 2.7 / 0.5
   * - ``pixel_clk``
     - ``pixel_clk`` port
     - fast
     - 0.303
     - 0.326
     - 0.023
     - 0.294
     - 2.7 / 0.5

The latest ``core_clk`` sink is a register of the top at both corners
(``u_drain/weight_op_address[8]`` at the slow corner,
``u_weight_bank3/last_data[18]`` at the fast corner), and the earliest an SRAM
clock pin in a partition (partition 2 at the slow corner, partition 1 at the
fast corner). The core and control sinks taken together span 0.702 ns at the
slow corner and 0.430 ns at the fast corner, so the 0.8 ns skew budget that
they share is met at both corners. The top's clock feed of partition 1 has
two more ``sg13g2_buf_8`` stages in front of its last buffer, and that of
partition 2 one more, which the top's ECO adds to bring the partitions' early
sinks within that budget of the top's latest registers. The mean arrival is
that of the port registers in sign-off, from which the port budgets count.
The budgets are those of the specification, Clock budgets.

Control phase
-------------

The AXI4-Lite slave runs on ``ctrl_clk``, which the top divides from
``core_clk`` and which reaches the control registers at 3.445 to 3.720 ns
(slow) and 1.530 to 1.671 ns (fast) from the ``core_clk`` port. At the slow
corner this overlaps the core sinks' arrivals of 3.018 to 3.662 ns and ends
0.058 ns after them, and at the fast corner it is within their 1.376 to
1.806 ns. ``ctrl_phase``, launched by a core register, is high in each core
cycle that ends on a rising edge of ``ctrl_clk``, so that a master on
``core_clk`` can tell which edges the slave samples. The AXI budgets count
from the mean arrival of ``ctrl_clk`` and ``ctrl_phase`` from that of
``core_clk``. The timing views give ``ctrl_phase`` 4.21 ns (slow), 2.65 ns
(typical) and 1.80 ns (fast) from the ``core_clk`` port at 10 fF, rising.

Timing views
============

Each level's Liberty views are written from its final layout, one session a
corner with that corner's Liberty alone and the sign-off command's extraction
of the layout at that corner, whose wire capacitance is 1.12 times nominal at
the slow corner and 0.88 times at the fast corner. The arcs are scalar in the
transition at their input pin, and every input is timed with an ideal driver.
The partition's clock pin instead takes the transition that the top's
partition clock buffers (``sg13g2_buf_8``) give it, early and late.

.. list-table:: Transition at the partition clock pin (ns)
   :header-rows: 1

   * - corner
     - early
     - late
   * - slow
     - 0.126
     - 0.143
   * - typical
     - 0.079
     - 0.095
   * - fast
     - 0.056
     - 0.063

The transitions were read at the four partitions' clock pins on the top's
clock tree stage, with parasitics estimated from placement, and are alike at
all four. On the top's final layout with the sign-off command's extraction
the transitions at the four pins are 0.144 ns falling and 0.163 ns rising at
the slow corner and 0.058 to 0.059 ns falling and 0.065 ns rising at the fast
corner, so the slow view takes the clock about 20 ps faster than the top
gives it. These transitions were read in one OpenSTA session a corner on the
final netlist and extraction of signoff-9, with an ideal clock of 10 ns at the
``core_clk`` port driven by ``sg13g2_buf_4``; no project script makes them. The buffers that the top's ECO adds to the clock feeds of
partitions 1 and 2 stand in front of the ``sg13g2_buf_8`` that drives each
pin, which is the same at all four.

``make view-timing`` compares a few arcs of each level's views with flat
timing of the final netlists at each corner, on the netlists and extraction
that sign-off wrote for the views. A partition pin is timed in the top twice,
once on the partition's view and once with its netlist and extraction, and the
difference in slack is added to the view's arc, so that the flat figure is the
arc that would give the flat slack. A partition output is also timed from the
driver of the partition's clock pin to its first load in the top. There the
view's figure is its arc at the load and clock transition that the top gives
it. A top port is timed flat with an ideal driver, no source latency, no
uncertainty and a budget of 0 against its clock, as its view was written.

The figures come from the final layouts built from commit 164cdae, the top
built on the partition's views of that commit, with views written by this
flow's view stages. They are not a recorded run.

.. list-table:: Timing views against flat timing (ns; difference, flat less view, in ps)
   :header-rows: 1

   * - arc
     - slow, view / flat
     - difference
     - typical, view / flat
     - difference
     - fast, view / flat
     - difference
   * - ``grd_partition`` ``acc_addr[0]``, setup
     - -1.133 / -0.770
     - +363
     - -0.755 / -0.549
     - +206
     - -0.558 / -0.436
     - +122
   * - ``grd_partition`` ``acc_addr[0]``, hold
     - 1.248 / 1.103
     - -145
     - 0.822 / 0.754
     - -68
     - 0.596 / 0.568
     - -28
   * - ``grd_partition`` ``acc_addr[31]``, setup
     - -1.167 / -0.830
     - +337
     - -0.777 / -0.584
     - +193
     - -0.573 / -0.457
     - +116
   * - ``grd_partition`` ``acc_addr[31]``, hold
     - 1.283 / 1.152
     - -131
     - 0.844 / 0.783
     - -61
     - 0.612 / 0.586
     - -26
   * - ``grd_partition`` ``acc_sample[1]``, setup
     - -1.151 / -0.939
     - +212
     - -0.766 / -0.642
     - +124
     - -0.565 / -0.482
     - +83
   * - ``grd_partition`` ``acc_sample[1]``, hold
     - 1.267 / 1.232
     - -35
     - 0.833 / 0.819
     - -14
     - 0.603 / 0.604
     - +1
   * - ``grd_partition`` register to ``drain_pixel_valid``, setup
     - 2.739 / 2.707
     - -32
     - 1.728 / 1.708
     - -20
     - 1.170 / 1.158
     - -12
   * - ``grd_partition`` register to ``drain_pixel_valid``, hold
     - 2.416 / 2.388
     - -28
     - 1.520 / 1.502
     - -18
     - 1.038 / 1.027
     - -11
   * - ``grd_partition`` ``core_clk`` to ``drain_pixel_valid``, latest
     - 2.739 / 2.746
     - +7
     - 1.728 / 1.737
     - +9
     - 1.170 / 1.176
     - +6
   * - ``grd_partition`` ``core_clk`` to ``drain_pixel_valid``, earliest
     - 2.416 / 2.423
     - +7
     - 1.520 / 1.528
     - +8
     - 1.038 / 1.044
     - +6
   * - ``grd_top`` ``pix_ready``, setup
     - 2.403 / 2.572
     - +169
     - 1.453 / 1.558
     - +105
     - 0.895 / 0.962
     - +67
   * - ``grd_top`` ``pix_ready``, hold
     - 0.073 / 0.127
     - +54
     - 0.060 / 0.094
     - +34
     - 0.060 / 0.083
     - +23
   * - ``grd_top`` ``sample_valid``, setup
     - 0.659 / 0.865
     - +206
     - 0.286 / 0.415
     - +129
     - 0.077 / 0.162
     - +85
   * - ``grd_top`` ``sample_valid``, hold
     - -0.324 / -0.129
     - +195
     - -0.064 / 0.057
     - +121
     - 0.034 / 0.116
     - +82
   * - ``grd_top`` ``pixel_clk`` to ``pix_valid``, latest
     - 1.220 / 1.308
     - +88
     - 0.767 / 0.820
     - +53
     - 0.516 / 0.550
     - +34
   * - ``grd_top`` ``pixel_clk`` to ``pix_valid``, earliest
     - 1.212 / 1.173
     - -39
     - 0.762 / 0.736
     - -26
     - 0.513 / 0.495
     - -18
   * - ``grd_top`` ``core_clk`` to ``scan_out[0]``, latest
     - 4.165 / 4.660
     - +495
     - 2.672 / 3.003
     - +331
     - 1.836 / 2.070
     - +234
   * - ``grd_top`` ``core_clk`` to ``scan_out[0]``, earliest
     - 4.123 / 4.157
     - +34
     - 2.647 / 2.680
     - +33
     - 1.820 / 1.850
     - +30

The partition's input arcs are pessimistic for hold and optimistic for setup
against flat timing, by 26 to 145 ps of hold and 116 to 363 ps of setup on
``acc_addr`` from the fast to the slow corner, and less on ``acc_sample[1]``. The
views take an ideal edge at each data input, while the top's drivers reach
these pins with slow transitions through long wires, which delay the data
inside the partition. The partition's outputs agree within 31 ps. The top's
own arcs are optimistic on both sides by 19 to 206 ps, growing with the
corner's delays. ``write_timing_model`` leaves the constraints' 5% derates out
of the arcs, and a user must apply them to the macro. The latest ``scan_out[0]``
is 495 ps later flat at the slow corner. Its path runs from the last flop of
partition 0's chain through a repeater and a long wire inside the partition to
the top's output buffer. The part of the difference that the partition's view
adds was not separated from the missing derates.

The top's sign-off reads the worst hold at the partitions' pins on
``u_partition3/acc_addr[31]`` (slow: ``u_partition1/acc_sample[1]``). On the
same top layout the partition's views of commit 164cdae and the present views
give these figures, with flat timing of the same pins beside them
(``make view-pins``, ``make view-timing``).

.. list-table:: Worst hold at the partitions' input pins (ns)
   :header-rows: 1

   * - corner
     - pin
     - earlier views
     - present views
     - flat
   * - slow
     - ``u_partition1/acc_sample[1]``
     - 0.548
     - 0.464
     - 0.500
   * - typical
     - ``u_partition3/acc_addr[31]``
     - 0.257
     - 0.227
     - 0.288
   * - fast
     - ``u_partition3/acc_addr[31]``
     - 0.092
     - 0.093
     - 0.119

The present views raise the partition's 163 input hold arcs by 25 to 82 ps
(mean 71) at the slow corner, 30 ps at the typical corner and 2 to 29 ps (mean
7) at the fast corner (``make view-holds``). The corner extraction and the
clock transition account for this together. At the fast corner, where hold
binds, the worst pin moved by 1 ps and flat timing has 26 ps more. The top was
not rebuilt on the present views for these figures.

Each abstract gives its signal pins ``ANTENNAGATEAREA`` (the kit's gate areas
of the inputs on the pin's net inside the level, SRAM pins included),
``ANTENNADIFFAREA`` (driving outputs and antenna diodes on the net) and
``ANTENNAPARTIALMETALAREA`` on each layer of the net's routing. The view stage
checks the written abstract against the layout. With these figures the top's
antenna check counts each partition input as a gate of its net. On the top
layout above, in a copy of its database whose partition took the figures of
the present abstract, it counted
``u_partition3/acc_addr[31]`` beside the top's buffer and found no violation,
and its note that the partition's inputs were not checked was gone.

Reset
=====

``rst_n`` is active low and asserts every domain asynchronously, with no clock
needed. Each domain is released by a two-stage synchronizer on its own clock,
so a domain leaves reset on the second rising edge of its clock after the
release reaches it, and the sample and pixel domains only while their clocks
run. STATUS[5] and the start condition see the pixel domain out of reset after
its third ``pixel_clk`` edge, and STATUS[4] sees the sample domain ready after
its third ``sample_clk`` edge after ``rst_n`` and its fourth after
SOFT_RESET.SAMPLE is cleared. The release must reach every first stage within
10 ns of the port.

.. list-table::
   :header-rows: 1

   * - domain
     - clock
     - asserted by
     - resets
   * - core
     - ``core_clk``
     - ``rst_n``
     - the top's core logic and the divider
   * - control
     - ``ctrl_clk``
     - ``rst_n``
     - AXI slave and registers
   * - sample
     - ``sample_clk``
     - ``rst_n``, SOFT_RESET.SAMPLE
     - input registers and the write side of the sample FIFO
   * - deflection
     - ``sample_clk``
     - ``rst_n``
     - trajectory generator, position delay, deflection pipeline; the
       deflection ports go to 0x8000, 0x8000
   * - sample, core side
     - ``core_clk``
     - ``rst_n``, SOFT_RESET.SAMPLE
     - read side of the sample FIFO
   * - pixel
     - ``pixel_clk``
     - ``rst_n``, SOFT_RESET.PIXEL
     - read side of the pixel FIFO and the pixel port
   * - pixel, core side
     - ``core_clk``
     - ``rst_n``, SOFT_RESET.PIXEL
     - write side of the pixel FIFO and the drain credits
   * - partition p
     - gated ``core_clk``
     - ``rst_n``, SOFT_RESET bit p, PART_ENABLE bit p cleared
     - the whole partition

After the release, the weight banks and the enabled partitions clear their
SRAMs in 1,024 core cycles. STATUS shows when each part is ready: bit 3 the
weight banks, bit 4 the sample domain, bit 5 the pixel domain and bits 11 to
8 the partitions.

A soft reset acts on its own domain while its bit is set. A sample reset
lets the codes in the deflection pipeline reach the ports and leaves the beam
at the clamp's last code, and it aborts a field whose end has not reached the
core. A pixel reset holds ``pix_valid`` low and aborts a field whose last pixel
has not yet entered the pixel FIFO. A partition reset takes that lane out of the current field, and the partition joins the next
start once its banks are clear. The core and control domains have no reset of
their own. No port accepts a transfer while the logic behind it is in reset:
the AXI readies are low, ``sample_valid`` is ignored and ``pix_valid`` is low.
The interface description, Reset of one domain, gives each case.

Scan
====

Every flop is a scan flop, on eight chains that each stay on one clock. In
test mode (``scan_mode`` high) the control divider is bypassed, every clock
gate is open and every reset synchronizer passes ``rst_n`` straight through.
To shift, ``scan_mode``, ``scan_enable`` and ``rst_n`` are held high and every
clock port runs at 25 MHz. The control chain shifts on ``core_clk`` through the
clock mux.

.. list-table:: Scan chains, run signoff-9
   :header-rows: 1

   * - chain
     - ``scan_in``, ``scan_out`` bit
     - domain
     - shift clock
     - flops
   * - 0 to 3
     - 0 to 3
     - partition 0 to 3
     - ``core_clk``, through the partition's clock gate
     - 1,848 each
   * - 4
     - 4
     - top, core
     - ``core_clk``
     - 5,017
   * - 5
     - 5
     - control
     - ``core_clk`` through the clock mux
     - 809
   * - 6
     - 6
     - sample
     - ``sample_clk``
     - 2,041
   * - 7
     - 7
     - pixel
     - ``pixel_clk``
     - 159

A simulation of the final netlists shifts a random stream through all eight
chains at 25 MHz and measures each chain's length (``scripts/scan_shift.py``).
All eight passed at the lengths above. Shift timing is signed off in
``shift`` mode, with 4.987 ns of setup slack at the slow corner and 0.023 ns
of hold slack at the fast corner.

Power
=====

``grd_top`` has one supply pair, ``VDD`` at 1.2 V nominal and ``VSS``. Each
net's pins are 37 horizontal TopMetal2 straps, 5.0 um wide and running from
x 8.46 um to 5,376.18 um, one every 75.6 um with the two nets alternating, and
its share of the TopMetal1 and TopMetal2 ring and TopMetal1 straps. The
workload draws 210.6 mW at the typical corner, of which each partition draws
33.7 mW on its own bench.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width, pitch (um)
   * - ``grd_top``
     - TopMetal2
     - horizontal straps, the supply pins
     - 5.0, 75.6 for each net
   * - ``grd_top``
     - TopMetal1, TopMetal2
     - ring around the core, 4.5 um from it, the nets 2.0 um apart
     - 5.0
   * - ``grd_top``
     - TopMetal1
     - vertical straps
     - 2.2, 75.6
   * - ``grd_top``
     - Metal5
     - straps over the weight SRAMs' Metal4 supply pins
     - 2.2, 20.0
   * - ``grd_top``, ``grd_partition``
     - Metal1
     - rails along the rows
     - 0.44
   * - ``grd_partition``
     - TopMetal1
     - vertical straps, the supply pins (25 ``VDD``, 26 ``VSS``), joined by
       the top's TopMetal2 straps where they cross
     - 2.2, 50.4
   * - ``grd_partition``
     - Metal5
     - straps over the SRAMs' Metal4 supply pins
     - 4.0, 20.0

The specification, Power, shares the 3% static drop as 1.5% inside a partition
and 1.5% at the top. Sign-off analyses each level at the workload's power at
the typical corner with ideal supplies at its pins (the top's TopMetal2 straps, the partition's
TopMetal1 straps), and ``scripts/ir_sum.py`` adds the two.

.. list-table:: Static IR drop, run signoff-9
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - share
   * - ``grd_top``
     - 0.936% (11.23 mV)
     - 0.142%
     - 1.5%
   * - ``grd_partition``
     - 0.053% (0.63 mV)
     - 0.052%
     - 1.5%
   * - both added
     - 0.989%
     - 0.195%
     - 3%

The top's worst ``VDD`` node lies on the Metal1 rail of the first row above
the partitions, at y 1,995.84 um, beside a clock buffer near x 2,000 um.

Any drop in the chip's grid up to the TopMetal2 straps comes on top of these
figures.

Keep-outs and routing
=====================

The abstract of ``grd_top`` obstructs every layer from Metal1 to TopMetal2
over the whole outline, so the chip routes nothing over it. Its signal pins
are on Metal2 and Metal3 at the edges.

Inside ``grd_top``, each partition's abstract obstructs Metal1 to TopMetal1
from x 10.08 um to 1,300.8 um of its 1,311 um width, over its full height, so
the top routes over a partition on TopMetal2 alone. The partitions stand along
the south edge with 30 um channels between them and are placed with a 10 um
halo. A partition's functional pins and clock are on Metal4 at its north edge,
facing the strip of the top's logic, and its scan pins on Metal4 at its south
edge, which the top reaches along the south margin.

Spare cells
===========

Both levels carry groups of spare cells in their base layers for metal-only
fixes (specification, Spare cells): 56 groups in each partition and 130 at the
top, one in each cell of a 140 um grid clear of the SRAMs, the partitions,
the pin bands, the SRAM pin channels and the sample trunk's row. Each group
holds an inverter, a NAND, a NOR, a buffer, an AND-OR, a 2:1 multiplexer, a
scan flop with reset and a clock gate, with three tie-low cells. Instances
are named ``spare_rROW_cCOLUMN_KIND``, with ``KIND`` one of ``inv``,
``nand2``, ``nor2``, ``buf``, ``and_or``, ``mux2``, ``scan_flop``,
``clock_gate``, ``tie_logic``, ``tie_mux`` and ``tie_clock``; the tie nets
are ``spare_rROW_cCOLUMN_tie_*_net``.

Every spare input is tied low, every output is open, and the spares are in
the netlists, the SPEF and the LVS of both levels. The combinational spares,
``tie_logic``, ``tie_mux`` and their nets are dont_touch in the databases.
The spare flop's clock, reset and data are tied low, so it is held in reset,
clocked by no tree and in no scan chain. A fix takes a spare's input off its
tie net and onto the nets of the change, and its output onto the load; a
spare flop also needs a clock leaf and a place in a chain, or an exception in
the scan checks. ``make partition-spares-picture`` and ``make
top-spares-picture`` mark the groups on the placed layouts.

GDS structure
=============

The top's GDS defines each standard cell and the SRAM once, from the kit's
layout, and the four partitions and the top's own SRAMs refer to the same
cells. The partition's layout enters the top's merge with its kit cells
emptied, and its own via cells take the prefix ``grd_partition_``, because
the top's layout defines vias of the same names. ``make gds-structures``
lists every structure of both GDS files with its shapes, references and
placements, and fails where a kit cell holds other shapes than the kit's own
cell, where the partition's cell in the top differs from the partition's GDS,
or where a via or other cell holds a shape twice.

Not checked
===========

- The fast timing views pair standard cells at -40 C with the SRAM's only
  fast Liberty, at -55 C. The manifest marks them as estimates.
- The timing views were compared with flat timing at the few arcs of Timing
  views only. Their arcs are scalar in the transition at each pin, so a
  driver slower than ideal at a data input, or a clock transition other than
  the one in the table there, is not modelled.
- Flat timing of both levels (``make flat-timing``) was run at the slow and
  fast corners only.
- The spare cells were placed and routed with their ties, but no
  metal-only fix was made with them.
- DRC of both levels treats the SRAMs as black boxes and does not check
  density. The stricter antenna deck passes on both GDS (two gates of the top
  at 200.4, within its 10% margin).
- Current density and dynamic drop were not analysed.
- Test mode with ``scan_enable`` low (capture) has no constraints, and no
  test patterns or fault coverage were made.
- No minimum width of ``rst_n`` is specified beyond what the flops' own
  Liberty requires.
- How the chip's grid reaches the TopMetal2 straps, and the chip's pads,
  clock balancing and supply sequencing, were not planned here.
- The hand-off SDCs were read at the slow corner only.
