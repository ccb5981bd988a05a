# ==============================================================================
# asrc_chip_compact.limits.toml: sign-off limits of the compact outline
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                       # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer        = "Metal5"         # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"      # core ring and grid on TopMetal1 and TopMetal2

[decks]
density = true                      # the chip is filled

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ------------------------------------------------------------------------------
# Clocks: setup uncertainty 3% of the period, hold 50 ps
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "mclk"
modes          = ["func", "mbist"]
period_ns      = 40.69
uncertainty_ns = [0.05, 1.221]

[[timing.clock]]
name           = "tdm_bclk"
modes          = ["func", "mbist"]
period_ns      = 40.69
uncertainty_ns = [0.05, 1.221]

[[timing.clock]]
name           = "spi_sclk"
modes          = ["func", "mbist"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name           = "elem_clk"             # forwarded MCLK
modes          = ["func", "mbist"]
period_ns      = 40.69
uncertainty_ns = [0.05, 1.221]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
load_ff = 10000                     # board load on every output

# The TDM source and the mode-0 SPI master launch on the falling edge with
# the required 16 ns and 45 ns, and the chip samples on the rising edge, so
# the maximum is counted from the rising edge: half a period plus the delay
# (40.69 / 2 + 16 and 100 / 2 + 45). The minimum stays against the rising edge.
[[timing.port]]
name     = ["tdm_fsync", "tdm_sdata"]
modes    = ["func", "mbist"]
input_ns = [2.0, 36.345]            # against the rising edge of tdm_bclk
against  = "pin"

[[timing.port]]
name     = "spi_mosi"
modes    = ["func", "mbist"]
input_ns = [0.0, 95.0]              # against the rising edge of spi_sclk
against  = "pin"

[[timing.port]]
name      = "spi_miso"
modes     = ["func", "mbist"]
output_ns = [0.0, 50.0]             # against spi_sclk
against   = "pin"

[[timing.port]]
name      = "elem_out*"
modes     = ["func", "mbist"]
output_ns = [0.0, 18.0]             # against elem_clk, the forwarded MCLK
against   = "pin"

# ------------------------------------------------------------------------------
# Goals from the sustained workload
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_max_latency"        # FIGURE latency: core cycles, request to last result
max    = 160

[[goal]]
figure = "bench_underruns"          # FIGURE underruns: frames not ready in time
max    = 0

[[goal]]
figure = "bench_frames"             # FIGURE frames: output frames checked
min    = 128

# ------------------------------------------------------------------------------
# Outline of the compact derivative
# ------------------------------------------------------------------------------

# Square core of 1,649.28 x 1,648.08 um, the width that macro rows 1 and 4
# need, inside the same pad ring and seal ring: about 2,435.5 um square
[[goal]]
figure = "die_area_um2"
max    = 5960000
