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

CLOCK_GROUPS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_GROUPS_SPEF    ?= $(if $(filter 5_% 6_%,$(notdir $(CLOCK_GROUPS_ODB))),$(FLOW_ROOT)/build/signoff/kromeriz_pnc/parasitics/%.spef)
CLOCK_GROUPS_MODE    ?= func
CLOCK_GROUPS_REPORT  ?= $(FLOW_REPORTS)/clock_groups.txt

.PHONY: clock-groups

# Each corner runs in a session of its own. A routed database is read with
# sign-off's parasitics by default, and a % in CLOCK_GROUPS_SPEF stands for
# the corner (SS, FF).
clock-groups:
	@mkdir -p $(dir $(abspath $(CLOCK_GROUPS_REPORT)))
	rm -f $(CLOCK_GROUPS_REPORT)
	for corner in SS FF; do \
		rm -f $(CLOCK_GROUPS_REPORT).$$corner; \
		$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/clock_groups.tcl RUN_LOG_NAME_STEM=clock_groups_$$corner \
			PNC_ODB=$(abspath $(CLOCK_GROUPS_ODB)) PNC_CORNER=$$corner PNC_MODE=$(CLOCK_GROUPS_MODE) \
			$(if $(CLOCK_GROUPS_SPEF),PNC_SPEF=$(abspath $(CLOCK_GROUPS_SPEF))) \
			PNC_CLOCK_REPORT=$(abspath $(CLOCK_GROUPS_REPORT)).$$corner || exit 1; \
		test -s $(CLOCK_GROUPS_REPORT).$$corner || exit 1; \
	done
	cat $(CLOCK_GROUPS_REPORT).SS $(CLOCK_GROUPS_REPORT).FF > $(CLOCK_GROUPS_REPORT)
	cat $(CLOCK_GROUPS_REPORT)
