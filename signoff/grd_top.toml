include = "signoff/grd_top.limits.toml"
design = "design.json"
patience = 4

# The top is placed on the partition's views from its clock tree until the partition is routed
# (-D partition_views=cts).
[vars]
partition_views = "eco"
# the top's work folder and the flow variant of its final layout
top_work = "build/grd_top"
top_variant = "eco"

[files]
synth = "$top_work/results/ihp-sg13g2/grd_top/base/1_2_yosys.v"
odb = "$top_work/results/ihp-sg13g2/grd_top/$top_variant/6_final.odb"
gds = "$top_work/results/ihp-sg13g2/grd_top/$top_variant/6_final.gds"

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

# port bits that the interface leaves unused (interface description, AXI4-Lite slave): registers
# are 32-bit words, so the two low address bits are not decoded, and the slave answers OKAY or
# SLVERR, whose low response bit is 0
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "word addresses: the two low address bits are not decoded"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only"

# clock-domain crossings (specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_pixel_fifo.write_gray", "u_pixel_fifo.read_gray",
        "u_sample_fifo.write_binary[3]", "u_sample_fifo.read_binary[3]", "u_pixel_fifo.write_binary[5]",
        "u_pixel_fifo.read_binary[5]"]
reason = "FIFO Gray pointers into two-stage synchronizers; the top bit of each binary pointer is the top bit of its Gray code, and synthesis merged the two registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_field_control.start_toggle"]
gated_by = ["sample_clear"]
reason = "field start toggle into the sample domain; the generator clear empties the synchronizer so that a toggle caught before a sample soft reset starts no field after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_domain.done_toggle", "u_sample_domain.idle", "sample_alive", "pixel_alive"]
reason = "field done toggle and domain state into the core, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_field_control.field_*"]
to = ["u_sample_domain.*"]
reason = "field registers, written before the start toggle and held through the field; the sample domain takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage", "u_pixel_fifo.storage"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_regs.soft_reset_sample", "u_regs.soft_reset_pixel"]
modes = ["func"]
reason = "rst_n and the soft resets assert each domain's reset asynchronously, and its two-stage synchronizer releases it on the domain's clock; the sample soft reset also clears the generator through its pulse synchronizer"

# power on the workload with the sample clock at its signed-off period of 50 ns; the bench's
# own workload run keeps the 40 ns of its case, which the throughput figures come from
[power]
workload = "test=workload +sample_ns=50"
