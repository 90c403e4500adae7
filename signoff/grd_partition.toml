include = "signoff/grd_partition.limits.toml"
design = "designs/grd_partition.json"
patience = 2

# the flow variant of the final layout; the views of the layout before the ECO read base
[vars]
partition_variant = "eco"

[files]
synth = "build/grd_partition/results/ihp-sg13g2/grd_partition/base/1_2_yosys.v"
odb = "build/grd_partition/results/ihp-sg13g2/grd_partition/$partition_variant/6_final.odb"
gds = "build/grd_partition/results/ihp-sg13g2/grd_partition/$partition_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grd_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grd_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv"]

# rst_n in shift, from the tester half a shift period after its clock edge
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [20.0, 22.0]
against = "pin"

# boundary budgets, registered on both sides of the partition edge
[[timing.port]]
name = "*"
input_ns = [0.5, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the chain are inserted by the flow after synthesis"

# reset synchronizer at the reset pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.synced"]
modes = ["func"]
reason = "the top's request register asserts rst_n asynchronously, and the two-stage synchronizer releases it on the partition clock"
