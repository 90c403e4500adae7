# check_floorplan rejects: MAX_ROUTING_LAYER is 'Metal5'
export SRAM_ORIENTATIONS = R0 MX R0 MX
export SRAM_HALO = 10
export PLANNED_UTILIZATION = 54
export MAX_ROUTING_LAYER = Metal5
