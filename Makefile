# Wadmal-ACQ build and checks
CORR_LANES ?= 2
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/wadmal_acq.toml

export CORR_LANES THREADS

.PHONY: all model-test cases bench mutants coverage early check-floorplan ci signoff views-commit clean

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
include checks/solver.mk
include checks/loader.mk
include checks/reset_crossing.mk
include flow/backend.mk

early: build/flow/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/4_place.odb --out build/signoff/early

# CONTINUOUS INTEGRATION
ci: model-test bench bench-assertions bench-assertions-fault bench-case-fault reset-crossing reset-crossing-fault mutants \
  coverage solver-short solver-fault place check-floorplan early

# SIGN-OFF
# Every stage that its inputs call for, the hand-off views, the whole sign-off run in both modes at
# both corners, the project's own checks, the solver regression and the reset crossing bench with
# their fault cases, and the lock_threshold case on its planted fault.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: final views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory solver-regress || status=1; \
	$(MAKE) --no-print-directory bench-assertions || status=1; \
	$(MAKE) --no-print-directory reset-crossing || status=1; \
	$(MAKE) --no-print-directory check-faults || status=1; \
	$(MAKE) --no-print-directory solver-fault || status=1; \
	$(MAKE) --no-print-directory bench-assertions-fault || status=1; \
	$(MAKE) --no-print-directory bench-case-fault || status=1; \
	$(MAKE) --no-print-directory reset-crossing-fault || status=1; \
	exit $$status

# Copies the hand-off views that signoff's rebuilt check compares into views/.
COMMITTED_VIEWS := wadmal_acq.lef $(foreach corner,SS TT FF,wadmal_acq_$(corner).lib) wadmal_acq_func.sdc wadmal_acq_shift.sdc
views-commit: views
	cp $(addprefix build/views/,$(COMMITTED_VIEWS)) views/

clean:
	rm -rf build/flow build/units build/signoff build/solver build/loader build/reset_crossing
