# ==============================================================================
# Makefile: tests, flow and sign-off of asrc_chip
# ==============================================================================

THREADS ?= 8
PYTHON_EXE ?= python3
CONFIG   = signoff/asrc_chip.toml
SIGNOFF  = signoff run $(CONFIG) -j $(THREADS)

include flow/flow.mk

.PHONY: test unit bench vectors early ci signoff picture picture-route eco gds handoff \
        scan-shift reset-xcheck clock-trees grid-current floorplan-final density sram-capture \
        tm2-space

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

test: unit bench

unit:
	bash tests/unit/resampler/run.sh
	bash tests/unit/backend/run.sh
	bash tests/unit/mbist/run.sh
	bash tests/unit/control/run.sh
	bash tests/unit/interface/run.sh
	bash tests/unit/layout/run.sh

# The goals are judged by make signoff, because the die area among them
# needs the layout.
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

vectors:
	python3 model/coefgen.py
	python3 tests/cases/gen_bench_vectors.py

# ------------------------------------------------------------------------------
# Continuous integration: tests, flow through placement, early sign-off
# ------------------------------------------------------------------------------

early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# The placed floorplan check goes through the pending list, as the project
# checks of make signoff do: a miss that signoff/pending lists is reported
# and does not stop the run, an unlisted miss or a listed row that passes
# does.
ci: test early
	$(PYTHON_EXE) scripts/run_own_checks.py check-floorplan --summary build/checks/ci_summary.txt

# ------------------------------------------------------------------------------
# Layout picture of the placed chip
# ------------------------------------------------------------------------------

picture: place
	openroad -exit -no_splash -python scripts/placement_boxes.py \
	  $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/placement_boxes.txt
	$(PYTHON_EXE) scripts/layout_png.py $(FLOW_WORK)/placement_boxes.txt runs/layout_place.png

# ------------------------------------------------------------------------------
# Repair round on the routed database
# ------------------------------------------------------------------------------

# The round's database stands in for the fill step's in a flow variant of its
# own, from which ORFS writes the final database, netlist, SPEF and GDS.
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/asrc_chip/eco
ECO_WORK      = $(FLOW_WORK)/eco
ECO_INPUTS    = $(FLOW_RESULTS)/5_route.odb flow/eco.tcl flow/clock_sinks.tcl flow/set_rc.tcl \
                constraints/asrc_chip.sdc

eco: route
	$(MAKE) --no-print-directory $(FINAL_RESULTS)/6_final.odb

$(FINAL_RESULTS)/6_final.odb: $(ECO_INPUTS)
	mkdir -p $(FINAL_RESULTS) $(ECO_WORK)
	ECO_INPUT=$(FLOW_RESULTS)/5_route.odb ECO_OUTPUT=$(FINAL_RESULTS)/6_1_fill.odb \
	  ECO_WORK=$(ECO_WORK) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash flow/eco.tcl > $(ECO_WORK)/eco.log 2>&1 \
	  || { tail -40 $(ECO_WORK)/eco.log; exit 1; }
	grep '^eco ' $(ECO_WORK)/eco.log
	cp $(FLOW_RESULTS)/5_route.sdc $(FINAL_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(FINAL_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# ------------------------------------------------------------------------------
# GDS with seal ring and fill
# ------------------------------------------------------------------------------

FINAL_GDS = $(FINAL_RESULTS)/6_final_filled.gds

gds: eco
	$(PYTHON_EXE) scripts/finish_gds.py $(FINAL_RESULTS)/6_final.gds $(FINAL_GDS) \
	  --work build/gds --threads 3 --no-check

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF = build/handoff
HANDOFF_VIEWS = DB=$(FINAL_RESULTS)/6_final.odb OUT=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_splash -threads $(THREADS) scripts/handoff_views.tcl

# Each corner's timing model is written in a session of its own, because
# with several corners loaded the fast view takes the slow clock-to-output.
# The netlist is written from the database with its antenna diodes, which
# the SPEF lists and the flow's own netlist leaves out.
handoff: gds
	$(ORFS) FLOW_VARIANT=eco do-generate_abstract CORNERS=slow
	$(ORFS) FLOW_VARIANT=eco do-generate_abstract CORNERS=typ
	$(ORFS) FLOW_VARIANT=eco do-generate_abstract CORNERS=fast
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	VIEW=parasitics $(HANDOFF_VIEWS)
	for mode in func shift mbist; do VIEW=$$mode $(HANDOFF_VIEWS) || exit 1; done
	cp $(FINAL_GDS) $(HANDOFF)/asrc_chip.gds
	cp $(FINAL_RESULTS)/asrc_chip.lef $(FINAL_RESULTS)/asrc_chip_slow.lib \
	  $(FINAL_RESULTS)/asrc_chip_typ.lib $(FINAL_RESULTS)/asrc_chip_fast.lib $(HANDOFF)/
	$(PYTHON_EXE) scripts/handoff_readback.py $(HANDOFF) --work $(FLOW_WORK)/handoff_readback \
	  --jobs $(THREADS)

# ------------------------------------------------------------------------------
# Own checks beside sign-off
# ------------------------------------------------------------------------------

scan-shift:
	$(PYTHON_EXE) scripts/scan_shift_sim.py $(FINAL_RESULTS)/6_final.odb

reset-xcheck:
	$(PYTHON_EXE) scripts/reset_xcheck.py

clock-trees:
	status=0; for corner in slow fast; do \
	  DB=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef CORNER=$$corner \
	  OUT=$(FLOW_WORK)/clock_trees_$$corner.rst FLOW_HOME=$(FLOW_HOME) \
	  openroad -threads 2 -exit -no_splash scripts/clock_tree_report.tcl || status=1; \
	done; exit $$status

grid-current:
	$(PYTHON_EXE) scripts/grid_current_check.py build/signoff/asrc_chip

density:
	$(PYTHON_EXE) scripts/check_density.py $(FINAL_GDS) build/gds/density --threads 3

sram-capture:
	openroad -exit -no_splash -python scripts/sram_capture_check.py $(FINAL_RESULTS)/6_final.odb

# The kit's rule TM2.bR between two lines wider than 5 um, which the kit's
# deck does not report, on the GDS with seal ring and fill
tm2-space:
	$(PYTHON_EXE) scripts/check_tm2_space.py $(FINAL_GDS)

floorplan-final:
	openroad -exit -no_splash -python scripts/check_floorplan.py \
	  $(FLOW_RESULTS)/2_floorplan.odb $(FINAL_RESULTS)/6_final.odb

OWN_CHECKS = scan-shift reset-xcheck clock-trees grid-current floorplan-final density sram-capture \
             tm2-space

# ------------------------------------------------------------------------------
# Layout picture of the finished chip
# ------------------------------------------------------------------------------

picture-route: gds
	$(PYTHON_EXE) scripts/layout_route_png.py $(FINAL_GDS) \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp runs/layout_route.png

# ------------------------------------------------------------------------------
# Sign-off: every check, then the own checks against signoff/pending
# ------------------------------------------------------------------------------

signoff: gds
	status=0; \
	$(SIGNOFF) --out build/signoff/asrc_chip || status=1; \
	$(PYTHON_EXE) scripts/run_own_checks.py $(OWN_CHECKS) || status=1; \
	exit $$status
