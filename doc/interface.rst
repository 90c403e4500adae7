=====================
Interface description
=====================

This document gives every port of ``grd_top`` and ``grd_partition`` and every
register, with the outcome wherever two requests can meet on one register or
resource. The function behind them is in the specification.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - reset of every domain, active low, asserted asynchronously
   * - ``ctrl_phase``
     - out
     - 1
     - ``core_clk``
     - north
     - high in each core cycle that ends on a rising edge of ``ctrl_clk``, and
       high from ``rst_n`` until the first rising edge of ``ctrl_clk``, on the
       third core edge after ``rst_n`` rises
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ``ctrl_clk``
     - north
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``ctrl_clk``
     - north
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``ctrl_clk``
     - north
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ``ctrl_clk``
     - north
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``ctrl_clk``
     - north
     - AXI4-Lite read data
   * - ``sample_clk``
     - in
     - 1
     -
     - west
     - sample clock, 20 MHz, forwarded by the digitizer
   * - ``sample_data``
     - in
     - 64
     - ``sample_clk``
     - west
     - channel c at bits 16c + 15 to 16c
   * - ``sample_valid``
     - in
     - 1
     - ``sample_clk``
     - west
     - ``sample_data`` holds a sample
   * - ``deflect_x``, ``deflect_y``
     - out
     - 16 each
     - ``sample_clk``
     - east
     - deflection codes
   * - ``deflect_strobe``
     - out
     - 1
     - ``sample_clk``
     - east
     - the codes are a newly emitted pair
   * - ``pixel_clk``
     - in
     - 1
     -
     - east
     - pixel clock, 75 MHz, from the frame-buffer link
   * - ``pix_data``
     - out
     - 64
     - ``pixel_clk``
     - east
     - one pixel of each channel, lane c at bits 16c + 15 to 16c
   * - ``pix_valid``, ``pix_last``
     - out
     - 1 each
     - ``pixel_clk``
     - east
     - beat valid; last beat of a field (pixel 4,095)
   * - ``pix_ready``
     - in
     - 1
     - ``pixel_clk``
     - east
     - the link takes the beat
   * - ``scan_enable``, ``scan_mode``
     - in
     - 1 each
     -
     - south
     - shift enable; test mode (bypasses the divider, synchronizers and gates)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - south
     - scan chains (see the specification)

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - counted from
   * - ``sample_data``, ``sample_valid``
     - 2 ns min, 22 ns max
     -
     - ``sample_clk`` at the pin (source-synchronous)
   * - ``deflect_*``
     -
     - 22 ns
     - ``sample_clk`` at the pin
   * - ``pix_*``
     - 6.0 ns
     - 6.0 ns
     - mean arrival of ``pixel_clk`` at the port registers
   * - ``axi_*``
     - 8 ns
     - 8 ns
     - mean arrival of ``ctrl_clk`` at the port registers

Every input is captured by a register and every output is driven by one.

AXI4-Lite slave
===============

The slave handles one transaction at a time. It accepts a write when both
``axi_awvalid`` and ``axi_wvalid`` are high, by raising ``axi_awready`` and
``axi_wready`` together for one cycle, and answers on ``axi_bvalid`` until
``axi_bready``. It accepts a read on ``axi_arvalid`` with ``axi_arready`` for
one cycle and answers on ``axi_rvalid`` until ``axi_rready``.

- A write and a read offered in the same cycle: the write is taken first, and
  the read, taken after the write response, returns the written value.
- ``axi_wstrb`` selects the bytes written; unselected bytes keep their value.
- A write or read of an address that is not in the map returns SLVERR (read
  data zero) and changes nothing.
- A write to a read-only register returns OKAY and changes nothing.
- While the control domain is in reset, every ready and valid output is low.

Registers
=========

Addresses are byte addresses of 32-bit words, and bits [1:0] of the address
are ignored. Bits not listed read as zero and ignore writes. Each kernel table
has ``KERNEL_PHASES`` words, 8 in this design, so KERNEL_X ends at 0x41C and
KERNEL_Y at 0x51C. The words from 0x420 to 0x4FC and from 0x520 to 0x5FC are
not in the map.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4752_0801
     - [31:16] 0x4752, [15:8] ``KERNEL_PHASES`` (8), [7:0] version 1
   * - 0x004
     - CONTROL
     - WO
     - 0
     - [0] START: writing 1 requests a field start. Reads as zero.
   * - 0x008
     - STATUS
     - RO
     -
     - [0] start pending, [1] acquisition running, [2] drain running,
       [3] weight banks ready, [4] sample domain out of reset and idle,
       [5] pixel domain out of reset, [11:8] partition ready
   * - 0x00C
     - FIELD_STATUS
     - RO
     - 0
     - of the last finished field: [3:0] valid lanes, [4] aborted,
       [5] a weight sum saturated, [11:8] a value sum saturated, by lane,
       [31:16] count of finished fields, modulo 65,536. An aborted field
       shows no valid lane and the saturation of its sums before the abort.
       A lane that left the field shows neither.
   * - 0x010
     - PART_ENABLE
     - RW
     - 0xF
     - [3:0] partition enables
   * - 0x014
     - SOFT_RESET
     - RW
     - 0
     - [3:0] partition soft resets, [4] sample domain, [5] pixel domain;
       each holds its domain in reset while set
   * - 0x020
     - TRAJ_MODE
     - RW
     - 0
     - [0] 0 spiral, 1 Lissajous
   * - 0x024
     - STEP_COUNT
     - RW
     - 0
     - [19:0] steps in a field
   * - 0x028
     - PAIR_DELAY
     - RW
     - 0
     - [4:0] D, sample cycles from a step to its sample
   * - 0x02C
     - SLEW_LIMIT
     - RW
     - 0
     - [15:0] largest step in codes, 0 for no limit
   * - 0x030
     - CENTER
     - RW
     - 0
     - [15:0] x, [31:16] y
   * - 0x034
     - AMPLITUDE
     - RW
     - 0
     - [14:0] x, [30:16] y, Lissajous magnitudes in CORDIC units
   * - 0x038
     - A_START
     - RW
     - 0
     - [23:0] start of accumulator A
   * - 0x03C
     - A_STEP
     - RW
     - 0
     - [23:0] step of accumulator A
   * - 0x040
     - B_START
     - RW
     - 0
     - [23:0] start of accumulator B
   * - 0x044
     - B_STEP
     - RW
     - 0
     - [23:0] step of accumulator B
   * - 0x400 + 4k
     - KERNEL_X[k]
     - RW
     - 0
     - taps 0 to 3 of phase k in bytes 0 to 3, for k = 0 to 7
   * - 0x500 + 4k
     - KERNEL_Y[k]
     - RW
     - 0
     - as KERNEL_X

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI write and read of one register in the same cycle
     - the write is taken first and the read returns the new value
   * - kernel table write during a field
     - refused with SLVERR, table unchanged; allowed again once the field's end
       entry has left the kernel unit or, after a sample reset has aborted the
       field, once the kernel unit has finished the entries it held
   * - trajectory, STEP_COUNT, PAIR_DELAY or SLEW_LIMIT written during a field
     - stored at once, used from the next field start
   * - START written during a field, a drain or a flyback
     - stays pending and starts the next field once the start conditions hold
   * - START written while a start is pending
     - no further effect
   * - PART_ENABLE bit cleared or soft reset set in the middle of a kernel row
     - the partition is reset at once and its lane leaves the field; rows
       already in its pipeline are lost with its sums
   * - drain clear and accumulation on one word
     - cannot meet: the drain starts 16 core cycles after the last row, which is
       longer than the partition's accumulate pipeline
   * - read of a word that port B writes on the same edge
     - the read data is undefined and is replaced by forwarding
   * - ``pix_valid`` high and ``pixel_clk`` stopped
     - the beat is held until the clock runs and ``pix_ready`` takes it

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - every domain is reset, registers take their reset values, and the
       deflection ports go to 0x8000, 0x8000. After release the weight banks
       and enabled partitions clear their SRAMs (1,024 core cycles).
   * - sample soft reset
     - the generator, delay line and sample FIFO (both sides) are reset. The
       codes in the deflection pipeline still reach the ports and the beam
       stays at the clamp's last code. A field whose end entry has not reached
       the core is aborted. ``sample_valid`` is ignored while in reset.
   * - pixel soft reset
     - the pixel FIFO (both sides), the credits and the pixel port are reset;
       ``pix_valid`` is low. A field is aborted unless its last pixel has
       already entered the pixel FIFO. After that it stays recorded as
       finished, and the reset loses the beats still in the FIFO and the port,
       ``pix_last`` among them.
   * - partition soft reset
     - the partition is reset and its lane leaves the current field. On
       release it clears its banks and raises ``part_ready``, and joins at the
       next start.
   * - core and control domains
     - have no reset of their own; only ``rst_n`` resets them

No port accepts a transfer while the logic behind it is in reset: the AXI
readies are low while the control domain is in reset, ``sample_valid`` is
ignored while the sample domain is, and ``pix_valid`` is low while the pixel
domain is.

Partition ports
===============

Every partition port is on the partition's ``core_clk``, and each is registered
on both sides. Functional pins and the clock are on the north edge, scan pins on
the south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - gated core clock from the top
   * - ``rst_n``
     - in
     - 1
     - reset request, to the partition's own synchronizer
   * - ``acc_bank_en``
     - in
     - 4
     - the row's enable for each bank
   * - ``acc_addr``
     - in
     - 40
     - bank b address at bits 10b + 9 to 10b
   * - ``acc_weight``
     - in
     - 64
     - bank b weight at bits 16b + 15 to 16b
   * - ``acc_sample``
     - in
     - 16
     - the channel's sample for the row
   * - ``drain_valid``
     - in
     - 1
     - a drain operation on pixel ``drain_addr``
   * - ``drain_addr``
     - in
     - 12
     - pixel index, row * 64 + col
   * - ``drain_recip``
     - in
     - 18
     - reciprocal R of the pixel, 4 cycles after its ``drain_valid``
   * - ``drain_shift``
     - in
     - 6
     - shift s of the pixel, with ``drain_recip``
   * - ``drain_pixel_valid``
     - out
     - 1
     - ``drain_pixel`` holds a pixel, 8 cycles after its ``drain_valid``
   * - ``drain_pixel``
     - out
     - 16
     - normalized pixel
   * - ``part_ready``
     - out
     - 1
     - out of reset and the banks cleared
   * - ``part_saturated``
     - out
     - 1
     - a value sum saturated since the last drain operation on pixel 0
   * - ``scan_enable``, ``scan_mode``
     - in
     - 1 each
     - shift enable; test mode, bypasses the reset synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1 each
     - the partition's scan chain

Cycle counts at the partition pins: if ``drain_valid`` is high in core cycle t,
the partition samples ``drain_recip`` and ``drain_shift`` for that pixel in
cycle t + 4, and shows the pixel on ``drain_pixel`` with ``drain_pixel_valid``
in cycle t + 8. A row on ``acc_*`` in cycle t is written to its banks by cycle
t + 8. The partition ignores ``acc_*`` and ``drain_*`` until it has raised
``part_ready``.

Partition reset and ready
-------------------------

The partition's ``rst_n`` pin is asserted asynchronously. In functional mode
it is released through the partition's two-stage synchronizer, the partition
then clears its banks in 1,024 cycles, and ``part_ready`` rises through its
output register. In test mode ``scan_mode`` bypasses the synchronizer. Edges
are those of the partition's ``core_clk`` (the gated clock in the top),
counted from the first rising edge after ``rst_n`` rises. ``rst_n`` must rise
away from a rising edge. In the top it comes from a register on the ungated
core clock in functional mode, and from the ``rst_n`` port, which the tester
changes half a shift period after its clock edge, in test mode.

.. list-table::
   :header-rows: 1

   * - mode
     - the edge that raises ``part_ready``
   * - functional (``scan_mode`` low)
     - the 1,027th rising edge after ``rst_n`` rises
   * - test (``scan_mode`` high)
     - the 1,025th rising edge after ``rst_n`` rises

The functional count is one more than the specification's two synchronizer
stages and 1,024 clearing cycles give, because ``part_ready`` is registered
like every partition output. The difference of two edges between the modes is
the synchronizer.

Rows during a drain
-------------------

Rows and drain operations are independent at the partition pins, and a row may
reach the partition between the drain operations of a field. The top sends
none, because its drain starts 16 cycles after the last row of a field and the
next field starts only once the drain has issued every pixel. Two rules hold
whenever rows and drain operations mix:

- A row and a drain operation on the same pixel must be at least 16 cycles
  apart, in either order.
- A row must not enable a bank two cycles before a drain operation on a pixel
  of that bank. Both reach the bank's accumulator in the same cycle, and the
  row is lost.

A row in cycle t whose addition saturates a value sum makes ``part_saturated``
high from cycle t + 8. The flag then holds through every drain operation until
the one on pixel 0, and is low from cycle u + 2 for that operation in cycle u,
so a sum that saturates between two drain operations stays flagged for the rest
of the drain.
