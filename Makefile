# Wadmal-ACQ build and checks
CORR_LANES ?= 2
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/wadmal_acq.toml

export CORR_LANES THREADS

.PHONY: all model-test cases bench mutants coverage early check-floorplan ci signoff clean

all: place

# MODEL AND CASES
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

# PHYSICAL FLOW
include flow/flow.mk
include checks/checks.mk
include flow/backend.mk

early: build/flow/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/4_place.odb --out build/signoff/early

# CONTINUOUS INTEGRATION
ci: model-test bench mutants place check-floorplan early

clean:
	rm -rf build/flow build/signoff
