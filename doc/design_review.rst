=============
Design review
=============

The plan was reviewed before design work by reading it against the requirements
and working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each fault below was shown with a failing
case, and the plan was changed as the table says. A second reading of the plan
found the cases in the second table, and the third lists faults found while
the design was built. The test or run named in the last column covers each one;
bench runs are named by their ``+test`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The drain issued a pixel whenever the pixel FIFO had room. About nine
       core cycles lie between issue and FIFO write, so a stall of
       ``pix_ready`` or ``pixel_clk`` at pixel 1,000 left eight or more pixels
       in flight with no entry. They were lost after their bank words had been
       cleared, and ``pix_last`` came after 4,088 beats.
     - serious
     - The drain issues only against credits, one for each of the 32 FIFO
       entries, returned through the synchronized read pointer. The
       specification derives from the drain latency that 75 MHz is sustained.
     - bench ``backpressure`` (``pix_ready`` low and ``pixel_clk`` stopped in
       mid-drain, every beat checked); ``FIGURE field_drain_us`` of
       ``workload``
   * - 2
     - Nothing cleared the top's weight SRAMs. The first field after ``rst_n``
       added its weights to the power-up contents, and a mid-field ``rst_n``
       left partial weight sums while the partitions cleared theirs.
     - serious
     - After the core reset the top clears its four weight banks in 1,024
       cycles, and a field start waits for it.
     - the bench's SRAM models start with random contents; bench
       ``reset_rst_n`` checks the first field after ``rst_n`` and after
       ``rst_n`` in mid-field exactly
   * - 3
     - A sample-domain soft reset in mid-field lost the field-end flag, so the
       drain never ran and the next start waited for ever. With each FIFO side
       reset by its own domain the pointers disagreed and the core took stale
       entries. A pixel reset in mid-drain sent a short frame.
     - serious
     - A reset on either side of a FIFO resets both sides. A sample or pixel
       reset during a field aborts it; the field is drained with its output
       discarded, so every bank is cleared, and marked aborted with no valid
       lane. A start waits until the sample domain is out of reset.
     - bench ``reset_sample`` and ``reset_pixel`` (mid-field and mid-drain,
       an access in the first cycle after, the next field checked exactly)
   * - 4
     - In shift mode the partition synchronizers were bypassed from their
       ``rst_n`` pins, which the top drives from request registers on a scan
       chain. The first 0 shifted through such a register cleared a partition
       in mid-shift, and removal from that register became an endpoint on every
       partition flop.
     - serious
     - A mux after each request register selects the ``rst_n`` port under
       ``scan_mode``.
     - the scan shift simulation through every chain of the top with its
       partitions; recovery and removal in ``shift`` at both corners
   * - 5
     - A partition soft reset at sample 20,000 cleared the banks and reported
       ready, but only a cleared enable took the lane out, so the field status
       named the lane valid for a partial image.
     - serious
     - Any reset of a partition takes its lane out of the current field, and
       the lane joins at the next start.
     - bench ``reset_partition`` (each partition's soft reset in mid-field:
       lane, field status and next field)
   * - 6
     - A sample soft reset cleared the deflection registers asynchronously, so
       ``deflect_x`` jumped from 0xC000 to its reset value, 768 times a slew
       limit of 0x40, at a moment unrelated to ``sample_clk``.
     - serious
     - The deflection outputs and the clamp's last code are reset by ``rst_n``
       alone.
     - the bench's deflection monitor, on in every run, checks each strobed
       step against the slew limit; ``reset_sample`` resets the sample domain
       with the beam moving
   * - 7
     - The plan had no flyback. The clamped slew back to the centre after an
       outward spiral was paired and gridded as a radial streak in every
       channel, and the field-end flag needed D more sample clocks that nothing
       guaranteed.
     - serious
     - The generator slews with pairing off before the first step and after
       the last. The sample clock must run through lead-in, steps, D more
       cycles and flyback.
     - two consecutive spiral fields and two Lissajous fields against the model
       in ``workload`` and ``collision``, with the deflection monitor
   * - 8
     - The control clock's insertion target, counted from the ``core_clk``
       port, was 1.6 to 2.4 ns short for control flops that arrive with the
       core flops, and holding them to it left 1.6 ns of skew on every
       control-to-core hold path.
     - serious
     - Control and core flops are kept together, and the control clock's
       insertion is counted from the divider output, which is tapped about 1.5
       ns from the root. The clock report gives both figures.
     - the project's clock report for every clock at both corners; flat timing
       of control-to-core hold at the fast corner
   * - 9
     - Sample input budgets written against the clock at the pin fail a check
       made against the mean arrival at the registers, and the 2 ns minimum
       meets west registers delayed by the balanced tree.
     - minor
     - The sample and deflection ports are timed against the pin, as the
       interface is source-synchronous, and hold at the west registers is
       padded.
     - sign-off's port checks in ``func`` at both corners
   * - 10
     - The two-port SRAM has no conflict handling, so a read of the word that
       port B writes on the same edge is undefined.
     - minor
     - Forwarding replaces such a read, and the bench's SRAM model returns
       unknown bits for it.
     - bench ``collision`` with tightly curving trajectories in every direction

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - A pixel-domain reset at step 2,000 of 10,000 aborted the field, but
       nothing stopped the sample domain. Its remaining 8,000 steps
       accumulated into the cleared banks, and their end entry started a normal
       drain of a field already reported aborted.
     - serious
     - After a pixel reset during acquisition the core reads and discards
       sample entries until the end entry or a sample reset, and only then runs
       the clearing drain.
     - bench ``reset_pixel`` (reset during acquisition, no beats, the next
       field exact)
   * - 12
     - Only the clamp's last code and the ports were exempt from the sample
       soft reset. Clearing the stages between them made the port step by 320
       codes against a slew limit of 64.
     - serious
     - The whole deflection pipeline from the clamp to the ports, strobe
       included, is reset by ``rst_n`` alone, so codes in flight reach the
       port and the beam stops at the clamp's last code.
     - the deflection monitor in ``reset_sample``, with the beam ramping at the
       reset
   * - 13
     - The field-end flag travelled inside a paired sample entry. With
       ``sample_valid`` low in the last pairing cycle, or with D = 0 read
       literally, no flag was written and the drain never started.
     - serious
     - One separate end entry is always written after the last pairing cycle,
       for every D and whatever ``sample_valid`` is, and it adds nothing to the
       sums.
     - bench ``pairing`` (``sample_valid`` low in the last pairing cycle, D =
       0 and 31, no steps)
   * - 14
     - Registers written for the next field while one ran were used live, so
       the rest of the running field was paired two steps off and a slew limit
       could be sampled half-changed on the asynchronous clock.
     - serious
     - The trajectory, slew limit, step count and D are copied into field
       registers at the start and taken by the sample domain through a
       handshake. Kernel table writes are refused with SLVERR during a field.
     - bench ``pairing`` (registers rewritten during a field, kernel write
       refused)
   * - 15
     - A sample reset during the drain aborted a field whose samples were all
       in, so ``pix_last`` was never sent and the link merged two frames.
     - serious
     - A sample reset aborts a field only before its end entry has reached
       the core. After that the drain finishes with all 4,096 beats and
       ``pix_last``.
     - bench ``reset_sample`` (reset during the drain, full frame checked)

Found during design
===================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - The fix of case 12 left the trajectory generator and the field's
       handshake on the sample soft reset, which is asynchronous to
       ``sample_clk``. The generator feeds the clamp register, which that reset
       does not touch, so a reset released or asserted near an edge could load
       the clamp with a partly cleared target.
     - serious
     - The generator, the start synchronizer and the field-end logic are reset
       asynchronously by ``rst_n`` alone and cleared synchronously by the soft
       reset, caught by a three-stage synchronizer that holds a request while
       ``sample_clk`` is stopped.
     - the deflection monitor in ``reset_sample``; the crossing check of the
       sign-off command on the routed top (not yet run)
   * - 17
     - The sample and pixel soft reset bits are scan flops, and they fed the
       asynchronous reset of four synchronizers in every mode. While shifting,
       scan data cleared those synchronizers, so chains 4, 6 and 7 lost their
       bits.
     - serious
     - In test mode the synchronizers of the sample and pixel domains take
       ``rst_n`` alone.
     - the scan shift simulation of the placed top with its partitions
       (``make scan-shift``)
