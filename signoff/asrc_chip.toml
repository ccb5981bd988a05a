# ==============================================================================
# asrc_chip.toml: sign-off configuration of the chip
# ==============================================================================

include  = "signoff/asrc_chip.limits.toml"
design   = "design.json"
patience = 6

[files]
synth = "build/flow/lanes4/results/ihp-sg13g2/asrc_chip/base/1_2_yosys.v"
odb   = "build/flow/lanes4/results/ihp-sg13g2/asrc_chip/eco/6_final.odb"
gds   = "build/flow/lanes4/results/ihp-sg13g2/asrc_chip/eco/6_final_filled.gds"

# ------------------------------------------------------------------------------
# Corners: pad views beside the kit's cells
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/asrc_chip.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/asrc_chip.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "mbist"
sdc  = ["constraints/asrc_chip.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["elem_out[0]", "elem_out[1]", "elem_out[2]", "elem_out[3]", "elem_out[4]", "elem_out[5]", "elem_out[6]", "elem_out[7]"]
stage  = "layout"
reason = "scan flops replace plain flops at floorplan and the chains are stitched after global placement"

# Lockup latches where a chain changes clock domain
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches hold scan data across a change of clock domain within a chain"

# ------------------------------------------------------------------------------
# Port budgets that the locked limits leave to the implementation
# ------------------------------------------------------------------------------

[[timing.port]]
name   = "*"
driver = "sg13g2_buf_4"

# The element pads are bidirectional; in func and mbist their input side
# feeds only the scan inputs of the core
[[timing.port]]
name     = "elem_out*"
modes    = ["func", "mbist"]
input_ns = [2.0, 2.0]

# Scan data on the element pads in shift mode, against core_clk at 25 MHz
[[timing.port]]
name      = "elem_out*"
modes     = ["shift"]
input_ns  = [1.0, 12.0]
output_ns = [0.0, 12.0]

# Every other pad is timed against core_clk in shift mode
[[timing.port]]
name      = ["mclk", "tdm_bclk", "spi_sclk", "tdm_fsync", "tdm_sdata", "spi_mosi", "spi_miso", "elem_clk"]
modes     = ["shift"]
input_ns  = [1.0, 12.0]
output_ns = [0.0, 12.0]

# scan_en changes between tester cycles in shift mode, where it is free so
# that capture cycles are timed too
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [1.0, 12.0]

# Board load on the output pads: the pads' own limits stop below 10 pF
[[timing.macro_pin]]
name   = ["u_pad_elem_out_*/pad", "u_pad_elem_clk/pad", "u_pad_spi_miso/pad", "u_pad_lock/pad", "u_pad_irq/pad", "u_pad_mute/pad"]
reason = "the pads' Liberty limits (2.1 to 2.2 pF) lie below the 10 pF board load; the output pads' tables reach 15 pF, the bidirectional and tristate pads' tables end at 10 pF"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func", "mbist"]
reason = "the SPI shift logic is reset and released asynchronously, and its release falls while spi_csn is high or the SPI reset hold keeps it, so SCLK is idle"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous assertion, release through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode every reset comes straight from the pin"

[[crossing]]
scheme = "other"
from   = ["spi_csn"]
reason = "chip select resets the SPI shift logic and enables MISO while SCLK is idle, and clears the SPI reset hold through a sync_cell"

[[crossing]]
scheme = "other"
from   = ["u_core.spi_hold_q"]
reason = "the SPI reset hold after rst_n changes only while spi_csn is high or while the SPI logic is held in reset, so SCLK is idle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tdm.frame_toggle", "u_core.u_frame_timer.request_toggle", "u_core.u_result_buffer.result_toggle", "u_core.u_spi.request_toggle", "u_core.u_tracker.lock"]
reason = "toggle or level crossings into a two-flop sync_cell"

[[crossing]]
scheme = "static"
from   = ["u_core.u_regs.ratio*", "u_core.u_regs.loop_config*", "u_core.u_regs.ctrl_q[4]"]
reason = "ratio, loop gains and fixed-ratio mode change only while the MCLK domain is in soft reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_regs.ctrl_q*"]
reason = "soft resets and mute_force enter their domains through a sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_tdm.frame_samples*", "u_core.u_tdm.frame_index*", "u_core.u_frame_timer.request_word*", "u_core.u_result_buffer.result_samples*", "u_core.u_result_buffer.result_window_error*", "u_core.u_spi.request_read", "u_core.u_spi.request_address*", "u_core.u_spi.request_data*"]
reason = "held words read only in the cycle after their synchronized toggle changes"

[[crossing]]
scheme = "other"
from   = ["u_core.u_regs.spi_read_data*"]
reason = "read data is held by the core at least five SCLK periods (513 ns) before the SPI domain loads it on the sixteenth edge"


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
