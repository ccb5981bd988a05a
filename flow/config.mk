# ==============================================================================
# config.mk: ORFS settings for asrc_chip in IHP SG13G2
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANES        ?= 4

export DESIGN_NAME     = asrc_chip
export DESIGN_NICKNAME = asrc_chip
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_TOP_PARAMS  = LANES $(LANES)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/asrc_chip.sdc

# The SDC holds its periods in variables, which the platform's period scan
# does not read.
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA               = 1
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000

# Synthesis maps against the slow corner, which sets the core_clk period.
export LIB_FILES = $(SLOW_LIB_FILES)

export DONT_USE_CELLS += sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA \
                         sg13g2_IOPadOut30mA sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA \
                         sg13g2_IOPadTriOut30mA sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA \
                         sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog sg13g2_IOPadIOVss \
                         sg13g2_IOPadIOVdd sg13g2_IOPadVss sg13g2_IOPadVdd

# ------------------------------------------------------------------------------
# Macros and corners
# ------------------------------------------------------------------------------

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS       = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

export CORNERS = slow typ fast

# Wire parasitics fitted to the extraction of a routed run, with sign-off's
# capacitance scale at each corner, so that placement and global route
# estimate what detailed routing gives.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/set_rc.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_TARGET_UTILIZATION = 56
export PRE_FLOORPLAN_TCL       = $(PROJECT_ROOT)/flow/floorplan_size.tcl
export FOOTPRINT_TCL           = $(PROJECT_ROOT)/flow/pad_ring.tcl
export PAD_ORDER_FILE          = $(PROJECT_ROOT)/flow/pad_order.csv
export POST_FLOORPLAN_TCL      = $(PROJECT_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS             = $(PROJECT_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL           = $(PROJECT_ROOT)/flow/fastroute.tcl
export PDN_TCL                 = $(PROJECT_ROOT)/flow/pdn.tcl
export TAPCELL_TCL             = $(PROJECT_ROOT)/flow/rows.tcl
export REMOVE_ABC_BUFFERS      = 1
export DONT_BUFFER_PORTS       = 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.70

# Domain resets get a buffered tree before repair_design
export PRE_RESIZE_TCL         = $(PROJECT_ROOT)/flow/reset_tree.tcl

# Global placement starts from each unit spread over its band, not from the
# core centre. Its timing and routability passes are off, because their
# reweighting and cell inflation pulled the back end into the lane band and
# lanes across the history macros. Timing is repaired after placement.
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_ROOT)/flow/unit_placement.tcl
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS            = 8

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 holds for clock nets too, so leaf clusters take
# eight sinks. The trunk is buffered every 200 um. At 100 um the core_clk and
# mclk trees took 14 trunk buffers of 0.10 to 0.12 ns each and missed their
# insertion budgets by 0.05 and 0.66 ns after routing. The tree builder gives
# the SRAM clock pins a shallow tree of their own, about 1 ns ahead of the
# registers that drive the SRAM inputs, which is the direction that covers
# the macros' input hold.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 200

# Repair runs in the hook, after the SDC is read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/post_cts.tcl

export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.05

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Plain fill cells only, placed after routing so that antenna repair still
# finds room for its diodes. Decap cells break the kit's Metal1 spacing rule.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
