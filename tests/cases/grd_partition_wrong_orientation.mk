# check_floorplan rejects: SRAM_ORIENTATIONS is 'R0 R0 R0 MX'
export SRAM_ORIENTATIONS = R0 R0 R0 MX
export SRAM_HALO = 10
export PLANNED_UTILIZATION = 54
export MAX_ROUTING_LAYER = TopMetal1
