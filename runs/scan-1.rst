======
scan-1
======

The first run of the scan shift simulation (``scripts/scan_shift.py``) on
the placed top of top-1 with the routed partition of partition-1, before
commit d28ddc7. It shifts an independent random stream into each of the
eight ``scan_in`` bits at 25 MHz with ``scan_mode``, ``scan_enable`` and
``rst_n`` high, and measures the delay at which each ``scan_out`` follows.

::

    chain  flops traced measured  result
        0   1848   1848     1848  PASS
        1   1848   1848     1848  PASS
        2   1848   1848     1848  PASS
        3   1848   1848     1848  PASS
        4   5017   5017        -  FAIL  scan_out never follows scan_in within 10098 cycles
        5    809    809      809  PASS
        6   2041   2041        -  FAIL  scan_out never follows scan_in within 10098 cycles
        7    159    159        -  FAIL  scan_out never follows scan_in within 10098 cycles
    scan shift: chain 4: reset not held high in shift mode on 4 flops: u_pixel_core_reset_sync/meta,
      u_pixel_core_reset_sync/synced, u_sample_core_reset_sync/meta, u_sample_core_reset_sync/synced
    scan shift: chain 6: reset not held high in shift mode on 2 flops: u_sample_reset_sync/meta, synced
    scan shift: chain 7: reset not held high in shift mode on 2 flops: u_pixel_reset_sync/meta, synced

The sample and pixel soft reset bits are scan flops of the control domain, and
they fed the asynchronous reset of the four synchronizers of those domains in
every mode, so scan data cleared them while shifting. With the eight reset
pins tied to ``rst_n`` in a copy of the netlist, all eight chains passed at
their full lengths. The RTL now takes ``rst_n`` alone into those
synchronizers in test mode (review row 17), and CI runs the simulation on
every landing.

The same simulation in CI on the placed netlists of commit d28ddc7, with the
fix in, shifted 11,122 cycles::

    chain  flops traced measured  result
        0   1848   1848     1848  PASS
        1   1848   1848     1848  PASS
        2   1848   1848     1848  PASS
        3   1848   1848     1848  PASS
        4   5017   5017     5017  PASS
        5    809    809      809  PASS
        6   2041   2041     2041  PASS
        7    159    159      159  PASS
    scan shift PASS: 8 of 8 chains pass

The script was seen to fail on two broken inputs: a top netlist with
``u_partition2``'s ``scan_in`` tied low (chain 2 reported as reaching no scan
flop) and a partition netlist with one flop taken out of the chain (1,847
flops measured against 1,848 counted).

The four-state simulation (``scripts/four_state.sh``) of the same netlists in
Icarus passed: none of the 13 control outputs was unknown in 4,000 samples
after reset. It failed as it should on a copy with the reset of
``u_regs/axi_rresp[1]`` tied off.
