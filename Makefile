SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
CONFIG := signoff/kromeriz_pnc.toml
# extra arguments of the whole sign-off run, such as --record
SIGNOFF_ARGS ?=

.PHONY: all model cases bench mutants coverage xprop lanes early check-floorplan ci signoff lock

all: place

# reference model
model:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py

# function
lock:
	signoff lock

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(THREADS) --only coverage --out build/signoff/coverage

xprop:
	bash tests/xprop/run.sh

lanes:
	bash tests/lanes/run.sh

# flow stages, build/flow
include flow/flow.mk
include scripts/scan.mk
include flow/views/views.mk
include scripts/targets.mk
include scripts/ready_path.mk

early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py

ci:
	bash .ci/run

# whole sign-off from a clean checkout: layout, the project's own checks, then signoff
# The ready-path check reads the parasitics that sign-off extracted at SS.
signoff: final
	@failed=""; \
	bash tests/xprop/run.sh || failed="$$failed xprop"; \
	bash tests/lanes/run.sh || failed="$$failed lanes"; \
	$(MAKE) scan-shift SCAN_ODB=$(FLOW_RESULTS)/6_final.odb || failed="$$failed scan-shift"; \
	$(MAKE) shift-clocks SHIFT_ODB=$(FLOW_RESULTS)/6_final.odb || failed="$$failed shift-clocks"; \
	$(PYTHON) scripts/check_floorplan.py --odb $(FLOW_RESULTS)/6_final.odb || failed="$$failed floorplan"; \
	$(MAKE) check-targets || failed="$$failed targets"; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/kromeriz_pnc || failed="$$failed signoff"; \
	$(MAKE) ready-path READY_ODB=$(FLOW_RESULTS)/6_final.odb \
		READY_SPEF=build/signoff/kromeriz_pnc/parasitics/SS.spef || failed="$$failed ready-path"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
