# ==============================================================================
# rows.tcl: placement rows cut at the SRAM keep-outs
# ==============================================================================

# Rows stop at the 20 um keep-out around each SRAM. A row piece left inside
# the 40 um gap of an outer SRAM row would hold no cell and its rail would
# reach no strap, so it is cut away too. The kit needs no tap cells.
cut_rows -halo_width_x 20 -halo_width_y 20
