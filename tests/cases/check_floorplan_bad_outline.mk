# Flow settings whose die is 1 um wider than the layout's, which the floorplan check must refuse
export DIE_AREA = 0 0 242.244 312.417
export CORE_AREA = 2.052 2.160 239.220 310.230
export MACRO_ROWS_HALO_X = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export SCAN_EXCLUDE = *_sync.stage*
