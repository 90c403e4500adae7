==========================================
Peppermint-GRD gridding engine
==========================================

Peppermint-GRD is the imaging engine of a STEM scan controller. It drives the
beam deflection with a spiral or Lissajous trajectory, pairs each detector sample
with the beam position that produced it, and grids four detector channels into
64 x 64 images with a separable 4 x 4 interpolation kernel. During the flyback
after each field it normalizes the value sums by the weight sums and streams
the four images out as one 64-bit beat per pixel.

The block is built in IHP SG13G2 as a top level, ``grd_top``, and four identical
hardened partitions, ``grd_partition`` (``u_partition0`` to ``u_partition3``),
one for each detector channel. The top generates the trajectory, pairs samples
with positions, computes the kernel weights and keeps the weight sums. Each
partition multiplies its channel's sample by the weights, accumulates value
sums in its own SRAMs and normalizes them during the drain.

The ports and registers are given in the interface description. This document
gives the function, the number formats, the pipelines and the physical plan,
and derives the main sizes and budgets.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - port, north edge
     - 10 ns
     - kernel unit, accumulators, drain, field control, partitions (through
       one clock gate each)
   * - ``ctrl_clk``
     - ``core_clk`` divided by 2 in the top
     - 20 ns
     - AXI4-Lite slave and registers
   * - ``sample_clk``
     - port, west edge, forwarded by the digitizer
     - 50 ns
     - sample input, trajectory generator, position delay, deflection outputs
   * - ``pixel_clk``
     - port, east edge, from the frame-buffer link
     - 13.333 ns
     - pixel FIFO read side and pixel port

``ctrl_clk`` is synchronous to ``core_clk``. Its rising edge coincides with
every second rising edge of ``core_clk``, and paths between the two domains are
single-cycle synchronous paths. ``sample_clk`` and ``pixel_clk`` are
asynchronous to ``core_clk`` and to each other, and either can stop at any time.

The divider is one flop that toggles on every ``core_clk`` edge while the
control domain is out of reset. The control clock is taken from a clock mux
cell after that flop, which in shift mode selects ``core_clk`` instead, so the
control flops then shift on the core clock. The output ``ctrl_phase`` is a
``core_clk`` register that is high in each core cycle that ends on a rising
edge of ``ctrl_clk``, so that the AXI master can time its transfers against
``core_clk``.

Each partition's clock comes from a clock gate in the top, ``grd_clock_gate``
around ``sg13g2_slgcp_1``, whose enable is a core register and whose test
enable is ``scan_mode``.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in each domain. The sample domain, the pixel domain and each
partition also have a soft reset bit in the SOFT_RESET register, which has the
same effect as that domain's share of ``rst_n``. The core and control domains
are reset only by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - asserted by
     - resets
   * - core
     - ``core_clk``
     - ``rst_n``
     - core logic of the top, the divider
   * - control
     - ``ctrl_clk``
     - ``rst_n``
     - AXI slave and registers
   * - sample
     - ``sample_clk``
     - ``rst_n`` or SOFT_RESET.SAMPLE
     - input registers, write side of the sample FIFO
   * - deflection
     - ``sample_clk``
     - ``rst_n`` only
     - trajectory generator, position delay and the sample end of the field
       handshake, which SOFT_RESET.SAMPLE clears synchronously; the slew
       clamp's last code and the deflection pipeline from the clamp to the
       ports, strobe included, which it leaves running
   * - sample, core side
     - ``core_clk``
     - ``rst_n`` or SOFT_RESET.SAMPLE
     - read side of the sample FIFO and the core end of the field handshake
   * - pixel
     - ``pixel_clk``
     - ``rst_n`` or SOFT_RESET.PIXEL
     - read side of the pixel FIFO and the pixel port
   * - pixel, core side
     - ``core_clk``
     - ``rst_n`` or SOFT_RESET.PIXEL
     - write side of the pixel FIFO and the drain credits
   * - partition *p*
     - gated ``core_clk`` inside the partition
     - the partition's ``rst_n`` pin
     - the whole partition

A reset on either side of an asynchronous FIFO therefore resets both sides,
and each side is released by its own synchronizer. The deflection pipeline is
reset by ``rst_n`` alone, so a sample soft reset lets the codes already in the
pipeline reach the ports and leaves the beam at the clamp's last code.

The generator feeds the clamp register, which the soft reset leaves running, so
an asynchronous soft reset there could load the clamp with a partly cleared
target. SOFT_RESET.SAMPLE therefore clears the generator, the position delay
and the field handshake synchronously, through a synchronizer whose first
stage holds the request while ``sample_clk`` is stopped. The clear lasts while
the bit is set and ends three ``sample_clk`` edges after it is cleared. The
sample domain reports itself ready on the edge after both its reset and this
clear have ended, and the sample FIFO takes no write before that edge, since
the reset releases the FIFO's write side two edges before the clear acts.

The partition reset pin is driven by a request register in the top, placed next
to the partition's pins, and reaches only the partition's reset synchronizer.
In shift mode every synchronizer is bypassed under ``scan_mode``, and a mux
after each partition's request register selects the ``rst_n`` port, so no
reset is driven by a scan flop while shifting.

Number formats
==============

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample
     - 16 bits unsigned, one for each channel
   * - deflection code, x and y
     - 16 bits unsigned, 0 to 65535 across the field
   * - pixel index
     - code bits [15:10], 0 to 63
   * - fraction
     - code bits [9:0]
   * - kernel phase
     - ``(fraction * KERNEL_PHASES) >> 10``, 0 to ``KERNEL_PHASES - 1``, which
       is 0 to 7 in 3 bits
   * - kernel tap
     - 8 bits unsigned, 255 is full weight
   * - 2-D weight
     - tap x times tap y, 16 bits unsigned, at most 65,025
   * - product
     - ``(sample * weight) >> 12``, 20 bits, at most 1,040,398
   * - value sum, weight sum
     - 32 bits unsigned, saturating at 0xFFFF_FFFF
   * - reciprocal
     - 18 bits, with a 6-bit shift
   * - pixel
     - 16 bits unsigned, rounded and saturated

Headroom
--------

A value sum saturates after 2^32 / 1,040,398 = 4,128 hits at full weight and
full scale, and a weight sum after 2^32 / 65,025 = 66,051 hits at full weight.
A 4 x 4 footprint adds to 16 pixels a sample, so a field of N samples gives
16 N / 4,096 = N / 256 hits per pixel on average. A field of 65,536 samples
averages 256 hits per pixel, a sixteenth of the value headroom. A saturated
sum stays at 0xFFFF_FFFF and is flagged in FIELD_STATUS.

Trajectory generator
====================

The generator runs on ``sample_clk`` and emits one deflection code pair a
sample cycle while a field is active. The field's parameters are copied from
the registers when the field starts (see Field control), so register writes
during a field affect only later fields.

Targets
-------

Two 24-bit phase accumulators, A and B, advance by A_STEP and B_STEP once a
step, from A_START and B_START at step 0 (modulo 2^24)::

    A(n) = A_START + n * A_STEP
    B(n) = B_START + n * B_STEP

A CORDIC in rotation mode gives ``(K m cos a, K m sin a)`` for a magnitude m
and a 16-bit angle a (0x10000 is one turn), with the CORDIC gain
K = 1.64676. Magnitudes are in CORDIC units, so software divides the wanted
radius in codes by K. m is limited to 19,897, which keeps the result within
+-32,767.

.. list-table::
   :header-rows: 1

   * - mode
     - x offset X(n)
     - y offset Y(n)
   * - spiral (TRAJ_MODE = 0)
     - cos part of CORDIC(m = B(n)[23:8], a = A(n)[23:8])
     - sin part of the same
   * - Lissajous (TRAJ_MODE = 1)
     - cos part of CORDIC(m = AMPLITUDE.X, a = A(n)[23:8])
     - sin part of CORDIC(m = AMPLITUDE.Y, a = B(n)[23:8])

In spiral mode B is the radius in CORDIC units with 8 fraction bits, so a
negative B_STEP gives an inward spiral. The target is the centre plus the
offset, saturated to the code range::

    Tx(n) = min(max(CENTER.X + X(n), 0), 65535)
    Ty(n) = min(max(CENTER.Y + Y(n), 0), 65535)

CORDIC
------

The CORDIC is bit-exact as follows. All shifts of signed values are
arithmetic (floor).

1. ``m = min(m, 19897)``, ``M = m << 3`` (20-bit signed x and y).
2. ``q = ((a + 0x2000) >> 14) & 3`` and ``r = a - q * 0x4000``, taken as a
   16-bit signed value in -0x2000 to 0x1FFF. ``z = r << 2`` (18-bit signed,
   in units of 2^-18 turn).
3. Start vector by q: 0 gives (M, 0), 1 gives (0, M), 2 gives (-M, 0) and 3
   gives (0, -M).
4. For i = 0 to 13: if z >= 0, ``x, y, z = x - (y >> i), y + (x >> i),
   z - T[i]``, else ``x, y, z = x + (y >> i), y - (x >> i), z + T[i]``, all
   with the old x and y.
5. ``X = x >> 3`` and ``Y = y >> 3``.

T = 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5,
which is ``round(atan(2^-i) / 2 pi * 2^18)``. The length of the vector grows
to at most K M = 262,131 < 2^18, so 20-bit x and y never overflow. The
pipeline depth of the CORDIC is free, since the sequence of emitted codes does
not depend on it.

Slew clamp
----------

Each emitted code moves from the last emitted code C toward a target T by at
most the slew limit S in each axis::

    C' = C + min(max(T - C, -S), S)

SLEW_LIMIT = 0 means no limit. The clamp's last code C is kept by the
deflection reset alone, and is 0x8000, 0x8000 after ``rst_n``.

Field sequence
--------------

A field in the sample domain emits, one code pair per sample cycle:

1. Lead-in: codes clamped toward T(0) with pairing off, until an emitted code
   equals T(0) in both axes. The lead-in emits at least one code.
2. Steps: for n = 0 to STEP_COUNT - 1, the step n code ``C(n) = clamp(T(n),
   C(n-1))``, where C(-1) is the lead-in's last code. Step 0 therefore repeats
   T(0).
3. Flyback: from the cycle after the last step, codes clamped toward T(0) with
   pairing off, until an emitted code equals T(0). The flyback emits at least
   one code.

``deflect_strobe`` is high in every sample cycle whose code is emitted, in all
three phases, and low otherwise; between fields the ports hold the last code.
The deflection latency is exactly 4 sample cycles: a code emitted by the clamp
register at a ``sample_clk`` edge k appears on ``deflect_x``, ``deflect_y``
and ``deflect_strobe`` at edge k + 4. No crossing lies on that path, so the
latency is the same after every reset and restart. With STEP_COUNT = 0 the
field emits the lead-in, no steps, and the flyback.

Position delay and pairing
--------------------------

The sample input registers capture ``sample_data`` and ``sample_valid`` at
every ``sample_clk`` edge. A step whose code is emitted at edge k is paired with
the sample captured at edge k + D, where D = PAIR_DELAY (0 to 31). If
``sample_valid`` was high at that edge, a paired entry (x, y, the four
samples, end flag clear) is written to the sample FIFO at edge k + D + 1. If it
was low, no entry is written for that step.

At edge k_last + D + 2, where k_last is the edge of the last step, one end
entry is always written (end flag set, no sample), whatever ``sample_valid``
and D are. The edge before it may carry the last step's own entry. With
STEP_COUNT = 0 the end entry is written at the edge after the lead-in's last
code. The field ends in the sample domain when the flyback has
finished and the end entry has been written.

Because pairing is counted in edges of ``sample_clk``, stopping that clock
freezes the generator, the delay line and the FIFO write side together, and no
sample is lost or paired with another position. A digitizer whose detector
responds to the code on the ports one edge later gives D = 5 for an exact
pairing: the sample captured at edge j was driven after edge j - 1 from the
code emitted at edge j - 5.

The sample FIFO has 8 entries of 97 bits (end flag, x, y, four samples). The
core empties it faster than it fills (see Throughput), so it never overflows.

Kernel unit
===========

The kernel unit takes one sample entry from the FIFO every four core cycles and
issues one kernel row a cycle. An end entry issues no rows.

For an entry at (x, y): ``ix = x[15:10]``, ``px = (x[9:0] * KERNEL_PHASES) >>
10``, and likewise iy and py. The taps are ``wx[t] = KERNEL_X[px].tap t`` and
``wy[t] = KERNEL_Y[py].tap t`` for t = 0 to 3, and they cover columns
``ix - 1 + t`` and rows ``iy - 1 + t``.

Row r (r = 0 to 3, in that order, one per cycle) has row index
``row = iy - 1 + r`` and four taps t = 0 to 3 with column ``col = ix - 1 + t``.
Tap t goes to bank ``col mod 4`` with

- weight ``wx[t] * wy[r]``,
- address ``row * 16 + (col >> 2)``,
- enable only if 0 <= row <= 63 and 0 <= col <= 63.

The four columns of a row are consecutive, so each bank gets exactly one tap a
row. A pixel (row, col) lives in bank ``col mod 4`` at address ``row * 16 +
col / 4``.

The kernel tables hold ``KERNEL_PHASES`` words of four 8-bit taps for each
axis. ``KERNEL_PHASES`` is a parameter of ``grd_top`` (8 to 24) and is 8. Each
phase then covers 128 codes of the fraction, an eighth of a pixel, and each
table holds 8 words or 256 bits, 512 bits for the two.
Kernel table writes are refused with SLVERR while a field is active, from the
start until its end entry has left the kernel unit or, after a sample reset has
aborted the field, until the kernel unit has finished the entries it held.

The weights, addresses, enables and each channel's sample are sent to every
partition from registers at that partition's edge. A partition that is not
taking part in the field gets no enables.

Accumulators
============

The weight sums (in the top) and the value sums (in each partition) are kept by
one module, ``grd_bank_accumulator``, one for each bank. Each bank is a
two-port 1024 x 32 SRAM, ``grd_sram_1024x32``, with port A reading and port B
writing, both on the core clock.

An operation carries a valid bit, a 10-bit address, a 32-bit addend and a clear
flag. It passes four stages:

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - action
   * - 1
     - c0
     - the address is registered into port A
   * - 2
     - c1
     - the SRAM reads; its output is registered with nothing in front of it
   * - 3
     - c2
     - the newest in-flight sum for the address is selected and the addend is
       added, saturating; the result is registered
   * - 4
     - c3
     - the sum (or zero, for a clear) is written through port B

An operation reads at the edge that ends c0 and its write lands at the edge that
ends c3, so the three operations after it on the same address read too early,
the third on the very edge of the write. The SRAM returns undefined data for a
read of a word that port B writes on the same edge. Stage 3 therefore forwards
the newest of the last three sums written or being written to that address, in
the order: the sum in stage 4, then the one written one edge earlier, then the
one written two edges earlier, and only then the registered read data. A clear
writes zero and passes the old sum (after forwarding) to its output, which the
drain uses.

Weight accumulators add the 16-bit weight. Value accumulators add the product
``(sample * weight) >> 12`` from the partition's multiply lanes, one lane for
each bank.

After its reset is released, each set of four banks is cleared by writing zero
to all 1,024 addresses, one address a cycle, in 1,024 cycles. The top reports
its weight banks ready and a partition raises ``part_ready`` only after that.

SRAM read budget
----------------

Port A's clock-to-output at the slow corner is 7.6 ns. Stage 2 registers it
directly, so the path is clock insertion to the SRAM, 7.6 ns, the wire to the
register in the pin channel and the register's setup, against 10 ns less 0.3
ns of setup uncertainty and 5% OCV on the data path::

    10.0 - 0.30 (uncertainty) - 7.6 * 1.05 (SRAM with late derate)
         - 0.15 (wire and setup) = 1.57 ns

which leaves 1.6 ns for skew between the SRAM clock pin and the register. The
address register drives port A over a short wire, and the forwarding select
and 32-bit add in stage 3 have a whole cycle.

Drain
=====

After the end entry has left the kernel unit, the drain waits 16 core cycles
so that every accumulation has been written, then walks the 4,096 pixels in
raster order, ``p = row * 64 + col``, at most one a core cycle.

For each pixel the top clears the weight sum W through its weight bank and the
reciprocal unit computes:

- if W = 0: R = 0 and s = 36;
- else: ``e`` = leading zeros of W (0 to 31), ``Wt = (W << e)[31:16]``,
  ``R = floor(2^32 / Wt)`` (65,537 to 131,072), ``s = 36 - e``.

Each taking partition clears its value sum V through its bank, and computes::

    pixel = min((V * R + 2^(s-1)) >> s, 65535)

A single sample s at weight w gives V = floor(s w / 4096) and W = w, so the
pixel comes back within one code of s for w of at least 4,096, and within
4,096 / w + 2 codes below that.

The four lanes form one 64-bit beat, lane c at bits 16c + 15 to 16c. A lane
that is not valid for the field carries zero. The beat goes into the 32-entry
pixel FIFO, which carries it to ``pixel_clk``.

Credits
-------

The drain issues a pixel only while it holds a credit. It starts with 32, one
for each FIFO entry, takes one for each pixel issued and gets one back for each
entry that the pixel side reads, through the read pointer synchronized into the
core domain. A pixel in flight therefore always has a FIFO entry.

The drain latency from issue to FIFO write is 23 core cycles (issue, weight
read and reciprocal 12, partition 10 including its edge registers, FIFO write
1). A credit returns after that, plus at most 3 pixel cycles for the
write pointer to reach the pixel side and be read, plus 3 core cycles for the
read pointer to come back::

    23 * 10 + 3 * 13.333 + 3 * 10 = 300 ns

In 300 ns the pixel port takes 300 / 13.333 = 22.5 beats at 75 MHz, fewer than
the 32 credits, so the drain never holds back a pixel port that takes a beat
every cycle. A field then takes 4,096 pixel cycles, 54.6 us.

Throughput
==========

One sample entry takes four core cycles in the kernel unit, one for each row,
so the engine accepts 25 Msample/s. The sample clock delivers at most one
entry every 50 ns (20 Msample/s), so the sample FIFO does not fill during
acquisition. The kernel-table depth ``KERNEL_PHASES`` changes the table size
only, not the throughput.

Field control
=============

After the core reset, the top clears its weight banks. A field starts when all
of the following hold:

- a start has been written to CONTROL.START and is pending;
- the weight banks are ready;
- the previous field's drain has issued all its pixels and its flyback has
  finished;
- the sample domain and the pixel domain are out of reset;
- every partition whose PART_ENABLE bit is set reports ``part_ready``.

A start written early stays pending and waits; a second start written while
one is pending has no further effect. At the start the top copies the
trajectory registers, STEP_COUNT, PAIR_DELAY and SLEW_LIMIT into field
registers, and records the valid lanes: the partitions that are enabled and
ready. It then passes the field to the sample domain by a toggle handshake, and
the sample domain takes the field registers, which stay unchanged until the
next start.

Lanes
-----

Any reset of a partition (its PART_ENABLE bit cleared, its soft reset, or
``rst_n``) takes its lane out of the current field at once: it gets no further
enables or drain operations, its drain output is replaced by zeros, and the
field status shows it as not valid. A partition that becomes ready during a
field joins at the next start.

Clearing a PART_ENABLE bit asserts the partition's reset request and, 4 core
cycles later, stops its clock. Setting it restarts the clock and, 4 core cycles
later, releases the reset request. The partition's synchronizer releases its
reset two gated clock cycles after that, and the partition clears its banks in
1,024 cycles before it raises ``part_ready``.

Aborted fields
--------------

A reset of the sample domain before the end entry has reached the core aborts
the field. The core finishes the entries that its pipeline holds, runs the
drain with its output discarded so that every bank of the valid lanes is
cleared, and records the field as aborted with no valid lane. A sample reset
after the end entry has reached the core does not abort the field, whose drain
runs normally.

A reset of the pixel domain during acquisition aborts the field too. The core
then keeps reading sample entries and discards them without accumulating, until
the end entry arrives or the sample domain is reset, and only then runs the
clearing drain. A pixel reset during the drain, before its last pixel has
entered the pixel FIFO, aborts the field, and the drain finishes with its output
discarded. An aborted field sends no further beats.

Stop and restart
----------------

Stopping ``sample_clk`` freezes the trajectory, the delay line and the FIFO
write side together. The digitizer is expected to keep ``sample_clk`` running
through a field's lead-in, steps, pairing tail and flyback, but a stop in the
middle delays the field without changing its result. Stopping ``pixel_clk``
stalls the drain through its credits, and the next field waits for the drain.
The block has no request for ``pixel_clk``, so the link or software must run it
while STATUS[2] shows a drain.

Physical plan
=============

Size
----

``KERNEL_PHASES`` is 8. The plan estimated 15,000 cells for each partition
and 18,000 for the top's own logic, about 78,000 placed cells in all. The
first synthesis of each level gave the counts below, with ABC's buffers
removed. The placed counts are those of the final layouts of run signoff-9,
with the tie, tap, antenna, repair, clock tree, scan and spare cells that the
flow adds.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - placed cells
   * - ``grd_partition``, each of 4
     - 15,000
     - 16,535
     - 21,825
   * - ``grd_top``, own logic
     - 18,000
     - 44,807
     - 65,171
   * - all levels
     - 78,000
     - 110,947
     - 152,471

The partitions alone hold 87,300 placed cells, so no depth of the kernel
tables brings the whole near 78,000. The tables are registers in the control
domain, and each step of ``KERNEL_PHASES`` adds 64 flops with their read
multiplexers, so the smallest allowed depth comes nearest. The top's own logic
is larger than planned mainly because of the two CORDIC pipelines of the
trajectory generator, the 32-entry pixel FIFO and the register file. The
planned size is therefore corrected to about 152,000 placed cells, spare
cells included.

Partition outline
-----------------

A partition holds four SRAMs of 685.49 x 385.37 um (0.264 mm2 each, 1.057 mm2
together). The planned outline uses 0.31 mm2 of cells at 53% utilization::

    0.31 / 0.53 = 0.585 mm2 for cells
    1.057 + 0.585 + halos and channels = 2.58 mm2
    width = sqrt(2.58 / 1.5) = 1.311 mm, height = 1.5 * 1.311 = 1.967 mm

Utilization here is the area of the cells and SRAMs over the core area. The
first synthesis gave 0.242 mm2 of cells, and placement with scan, repair and
tap cells 0.282 mm2, which puts the placed partition at 53.4%. The outline is
kept. The SRAM column sets its height, so the cells stand at about 19% of the
core outside the SRAMs, and the free area is left for the clock tree and
timing repair.

The four SRAMs stand in one column on the west side (4 x 385.37 = 1,541 um of
SRAM height), banks 0 and 1 facing each other across a pin channel, as do banks
2 and 3, with banks 1 and 2 back to back. The column of 1,311 - 685 - halo,
about 600 um, to the east holds the multiply lanes, accumulators and drain.
Functional pins and the clock are on the north edge, scan pins on the south
edge. The partition uses Metal1 to TopMetal1.

Top outline
-----------

The four partitions stand side by side along the south edge in R0, in channel
order from west to east, with 30 um channels::

    width  = 4 * 1,311 + 3 * 30 + 2 * 25 (ring) = 5,384 um
    height = 5,384 / 2 = 2,692 um
    strip  = 2,692 - 1,967 - 25 = about 700 um along the north edge

The strip holds the top's own logic and follows the data flow from west to
east: the sample front end, trajectory generator and position delay (about
1.1 mm) at the west end; the four weight SRAMs on the north edge in R0 with
their pins facing south, two on each side of a 300 um gap for the AXI slave,
registers, divider and reset synchronizers, with the kernel unit, weight
accumulators, reciprocal unit, drain and the partitions' edge registers below
them; and the pixel FIFO read side, pixel port and deflection output registers
at the east end (about 1.1 mm). The top uses up to TopMetal2.

Clock budgets
-------------

.. list-table::
   :header-rows: 1

   * - clock
     - insertion
     - skew
     - measured from
   * - ``core_clk``
     - 5.1 ns to partition flops and SRAMs
     - 0.8 ns across the partitions and the top
     - the ``core_clk`` port
   * - ``ctrl_clk``
     - 2.7 ns
     - 0.5 ns
     - the divider output, also reported from the ``core_clk`` port
   * - ``sample_clk``
     - 2.7 ns
     - 0.6 ns from the west to the east edge
     - the ``sample_clk`` port
   * - ``pixel_clk``
     - 2.7 ns
     - 0.5 ns
     - the ``pixel_clk`` port

The core tree is rooted at the middle of the north edge. It taps each
partition's clock gate, placed beside that partition's clock pin, through five
buffer stages, and the strip's logic through two buffers behind the root, which
delay the top's registers to the partitions' flops behind their own insertion.

The control divider is clocked from a chain of buffers from the core root, so
that its clock-to-output delay, the clock mux and the control tree take the
place of the core tree's lower levels. The chain is long enough that the
divider, a port register of ``rst_n`` in shift mode, stays within 1.2 ns of the
core port registers' mean arrival. The control flops then arrive within the core flops'
window, and hold between the two domains rests on common-path pessimism removal
up to the root. The divider's output drives the clock mux alone, and its other
loads (its own toggle, ``ctrl_phase`` and the scan chain) are buffered off it.
The clock report gives the control tree's insertion from the divider output and
from the ``core_clk`` port, and the skew of the core and control sinks taken
together, which must stay within the core skew of 0.8 ns.

Both conditions fix the control tree's own insertion: the divider's clock may
come no more than 1.2 ns before the core port registers' mean, and the control
flops follow it by its clock-to-output delay (about 0.30 ns at the slow
corner), the clock mux (0.22 ns) and the tree, so a tree deeper than about
1.2 ns puts the latest control flop outside the 0.8 ns window whatever the
feed's length. The insertion of the builder's H-tree over the control sinks
grows with their span, and the placer is free to spread the control
registers along the strip: over 1.1 mm the tree took 1.109 ns, over 2.0 mm
1.618 ns (records top-11 and signoff-6). The control sinks are therefore split
along x into at most eight groups, each small in span and count, and each
group's tap is fed from a buffer beside the clock mux through a chain of
``sg13g2_buf_16`` of the same number of stages for every tap, with the mux
moved to the middle of the taps' span. The builder's own trees start at the
taps (record top-13).

The sample clock enters at the west edge, and its flops spread over the whole
4.8 mm of the strip. A trunk of ``sg13g2_buf_16`` runs in the channel between
the partitions and the weight SRAMs. The port drives a feed of three equal legs
(2.8 mm) to the middle of the sinks' span, and from there a one-dimensional
binary tree splits it at the quarter points, the eighth points and eight taps,
so that every tap is the same number of stages and the same length of wire from
the port. Below each tap the tree builder makes its own tree.

The legs are sized from the routed wire of the top's earlier layouts, about
0.7 ohm and 0.12 fF a micrometre on the middle metals. A 930 um leg then has
about 650 ohm and 110 fF, and its Elmore delay into the next buffer's 16 fF is
about 50 ps. A ``sg13g2_buf_16`` adds about 0.1 ns at the slow corner, so each
leg costs about 0.15 ns and the 1.2 mm legs to the quarter points about 0.2 ns.
The port to a tap is about 1.0 ns at the slow corner, and a builder's tree of
three or four levels below it about 0.6 ns, against the 2.7 ns of the table.
The estimate of the flow at the clock tree stage uses 2.5 ohm a micrometre for
every clock wire, and reads each leg 0.1 ns slower.

Power
-----

Partitions have Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply
pins, and TopMetal1 straps that are also their supply pins. The top uses up to
TopMetal2 and joins each partition from TopMetal2 straps. The 3% static drop
limit is shared as 1.5% inside a partition and 1.5% at the top.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late fix can be
made in the metal layers alone. Each group holds eleven cells:

.. list-table::
   :header-rows: 1

   * - cell
     - kind
     - dont_touch
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_buf_4``
     - inverter, NAND, NOR, buffer
     - yes
   * - ``sg13g2_a21o_2``, ``sg13g2_mux2_2``
     - AND-OR, 2:1 multiplexer
     - yes
   * - ``sg13g2_sdfrbpq_1``
     - scan flop with reset
     - no
   * - ``sg13g2_slgcp_1``
     - clock gate with test enable
     - no
   * - ``sg13g2_tielo``, three
     - one for each row above
     - as the cells it ties

Every input is tied low and every output is left open. Each tie cell drives at
most eight inputs, the library's fanout limit. The flop and the clock gate
carry no dont_touch, because the clock tree builder stops on a dont_touch
flop. With its clock tied low the spare flop belongs to no clock tree and no
scan chain, and the scan checks leave it out by its name and its tied clock.
Cells are named ``spare_rROW_cCOLUMN_KIND``, and the placed checks of both
levels hold the number of each kind.

The figures are those of the layouts of run signoff-9.
The groups are added after global placement, one in each cell of a square
grid of 140 um over the core, at the cell's centre or at the nearest free spot
within 50 um of it. A register then lies within 99 um (140 um divided by the
square root of 2) of a group, unless a keep-out covers its grid cell. The grid
follows the floorplan alone, so the count does not change with placement.
The keep-outs are the SRAMs and partitions with 20 um around them, every
placement blockage (at the top, the channels between the partitions), the
space between two macros that face each other less than 250 um apart (the
partition's SRAM pin channels), 30 um around every pin of the level and of a
partition, and 10 um on each side of the sample trunk's row.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - tie cells
     - farthest register, outside keep-outs
     - farthest register, inside keep-outs
   * - ``grd_partition``
     - 56
     - 448
     - 168
     - 97 um (1,178 registers)
     - 427 um (670 registers)
   * - ``grd_top``
     - 130
     - 1,040
     - 390
     - 98 um (7,619 registers)
     - 97 um (407 registers)

The spare cells are about 2% of the partition's placed cells and 1.6% of the
top's. The partition's share is the larger because its grid covers the empty
east side of its standard-cell area as well. Most registers inside the
partition's keep-outs sit in the SRAM pin channels, which are kept clear of
spares to leave their routing alone, so a fix there takes a spare from the
channel's mouth.

Scan
====

Every flop is a scan flop. The chains are, by ``scan_in`` and ``scan_out`` bit
of the top: 0 to 3, partitions 0 to 3; 4, the top's core domain; 5, the control
domain; 6, the sample domain; 7, the pixel domain. No chain crosses from one
clock to another, and none ends on a synchronizer's first stage. In shift mode
(``scan_mode`` and ``scan_enable`` high) every clock port runs at 25 MHz, the
control divider is bypassed, every clock gate is open and every reset
synchronizer passes ``rst_n`` straight through. The soft reset bits are masked
from the synchronizers in test mode, so no reset is driven by a scan flop
while shifting.

RTL freeze
==========

The RTL of both levels was frozen at commit 5510d14. The first full pass of
both levels to GDS and through the sign-off command (records partition-3 to
top-8) was built from it. Commit 732ac35 changed the top's RTL after the
freeze, for the failing sample soft-reset case of the top-level bench
(record signoff-7), and the partition's RTL is as frozen. From the freeze on, a change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, named in its commit message and in the run
record that follows it, and is run again through the top-level bench, the
mutants and coverage before either level is built from it.
