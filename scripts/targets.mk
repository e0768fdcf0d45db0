TARGETS_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/check_targets.py
TARGETS_ROOT   := $(abspath $(dir $(TARGETS_SCRIPT))..)
PYTHON         ?= python3
TARGETS_ODB    ?= $(or $(FLOW_RESULTS),$(TARGETS_ROOT)/build/flow/results/asap7/kromeriz_pnc/base)/6_final.odb
TARGETS_REPORT ?= $(or $(FLOW_REPORTS),$(TARGETS_ROOT)/build/flow/reports)/targets.txt
TARGETS_ITEMS  ?= slvt,layers

.PHONY: check-targets

# Every item is required by default, so a database before routing fails
# unless TARGETS_ITEMS=auto, which judges what its stage has.
check-targets:
	$(PYTHON) $(TARGETS_SCRIPT) --odb $(TARGETS_ODB) --items $(TARGETS_ITEMS) --report $(TARGETS_REPORT)
