# Flow settings of the floorplan check cases
export CORE_AREA         = 20 20 708.48 478.94
export SRAM_HALO         = 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
