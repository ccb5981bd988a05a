# ==============================================================================
# Makefile: tests, flow and sign-off of asrc_chip
# ==============================================================================

THREADS ?= 8
PYTHON_EXE ?= python3
CONFIG   = signoff/asrc_chip.toml
SIGNOFF  = signoff run $(CONFIG) -j $(THREADS)

include flow/flow.mk

.PHONY: test unit bench vectors early ci signoff picture

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

test: unit bench

unit:
	bash tests/unit/resampler/run.sh
	bash tests/unit/backend/run.sh
	bash tests/unit/mbist/run.sh
	bash tests/unit/control/run.sh

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants,goals --out build/signoff/bench

vectors:
	python3 model/coefgen.py
	python3 tests/cases/gen_bench_vectors.py

# ------------------------------------------------------------------------------
# Continuous integration: tests, flow through placement, early sign-off
# ------------------------------------------------------------------------------

early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci: test early check-floorplan

# ------------------------------------------------------------------------------
# Layout picture of the placed chip
# ------------------------------------------------------------------------------

picture: place
	openroad -exit -no_splash -python scripts/placement_boxes.py \
	  $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/placement_boxes.txt
	$(PYTHON_EXE) scripts/layout_png.py $(FLOW_WORK)/placement_boxes.txt runs/layout_place.png

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff:
	$(SIGNOFF)
