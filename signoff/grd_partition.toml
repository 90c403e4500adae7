include = "signoff/grd_partition.limits.toml"
design = "designs/grd_partition.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/grd_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grd_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv"]
