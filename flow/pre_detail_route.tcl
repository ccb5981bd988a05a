# ==============================================================================
# pre_detail_route.tcl: fill cells ahead of detailed routing
# ==============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
