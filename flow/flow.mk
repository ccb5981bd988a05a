# ==============================================================================
# flow.mk: ORFS stages from synthesis to the final database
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

.PHONY: synth floorplan place cts grt route finish check-floorplan

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

finish:
	$(ORFS) finish

check-floorplan: place
	openroad -exit -no_splash -python scripts/check_floorplan.py \
	  $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb
