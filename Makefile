# ==============================================================================
# Makefile: tests, flow and sign-off of asrc_chip
# ==============================================================================

THREADS ?= 8
CONFIG   = signoff/asrc_chip.toml
SIGNOFF  = signoff run $(CONFIG) -j $(THREADS)

include flow/flow.mk

.PHONY: test unit bench vectors early ci signoff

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
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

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
# Sign-off
# ------------------------------------------------------------------------------

signoff:
	$(SIGNOFF)
