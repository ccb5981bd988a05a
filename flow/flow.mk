# ==============================================================================
# flow.mk: synthesis, floorplan and placement through ORFS
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
LANES        ?= 4
THREADS      ?= 8
FLOW_BUILD   ?= lanes$(LANES)
FLOW_WORK    ?= $(CURDIR)/build/flow/$(FLOW_BUILD)
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/asrc_chip/base

ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(FLOW_WORK) \
  LANES=$(LANES) \
  NUM_CORES=$(THREADS)

.PHONY: synth floorplan place check-floorplan

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

check-floorplan: place
	openroad -exit -no_splash -python scripts/check_floorplan.py \
	  $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb
