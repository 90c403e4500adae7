=====
top-3
=====

The second run of ``grd_top`` on partition-2's views (flow of commit
bbaa35d), with the clock tree built without macro insertion padding. It was
stopped in the hold repair after the tree.

Placement again met setup with +0.30 ns and TNS 0. The tree builder put 21
buffers on the core register tree, 9 on the control tree, 18 on the sample
tree and 5 on the pixel tree, and no padding in front of the partition clock
gates. Before repair, setup had 4 failing endpoints, and hold 2,048, the worst
in the control domain::

    [INFO RSZ-0046] Found 2048 endpoints with hold violations.
          0 |   0 |  0 | 0 | +0.0% | -3.873 | -2364.903 | u_regs/kernel_y[28]$_DFFE_PN0P_/D
       2850 |   0 | 52 | 0 | +0.3% | -2.114 |  -853.341 | u_regs/amplitude_x[0]$_DFFE_PN0P_/D

A hold miss of 3.9 ns between two registers of the divided control clock,
launched and captured by one tree, is not plausible. The flow loads the slow
and fast corners in one session, where the latency of a generated clock mixes
the two corners, so the repair chases misses that a session with one corner
does not see. The repair had inserted several hundred buffers in 20 minutes
when the run was stopped.

Next: judge the control clock with one corner loaded, declare it as a
combinational generated clock on the mux output, and repair hold at the top
for one corner at a time before routing. Not run: routing, GDS and sign-off of
the top.
