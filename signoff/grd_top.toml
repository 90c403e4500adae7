include = "signoff/grd_top.limits.toml"
design = "design.json"
patience = 4

# The top is placed on the partition's views from its clock tree until the partition is routed
# (-D partition_views=cts).
[vars]
partition_views = "eco"

[files]
synth = "build/grd_top/results/ihp-sg13g2/grd_top/base/1_2_yosys.v"
odb = "build/grd_top/results/ihp-sg13g2/grd_top/eco/6_final.odb"
gds = "build/grd_top/results/ihp-sg13g2/grd_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grd_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv"]

[[macro]]
name = "grd_partition"
lef = "build/grd_partition/views/$partition_views/grd_partition.lef"
lib = { slow = "build/grd_partition/views/$partition_views/grd_partition_slow.lib", typical = "build/grd_partition/views/$partition_views/grd_partition_typ.lib", fast = "build/grd_partition/views/$partition_views/grd_partition_fast.lib" }
gds = "build/grd_partition/results/ihp-sg13g2/grd_partition/eco/6_final.gds"

# scan chains are stitched by the flow; functional comparison and gate
# simulation hold the test inputs inactive
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# drivers and loads of every port, in both modes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# scan and control phase in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ctrl_phase"
output_ns = [0.0, 3.0]

# shift, with the functional budgets on the functional ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [2.0, 22.0]

[[timing.port]]
name = "deflect_*"
modes = ["shift"]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# rst_n changes half a shift period after the tester's clock edge
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [20.0, 20.0]
