READY_SCRIPT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/ready_path.tcl
READY_ROOT    := $(abspath $(dir $(READY_SCRIPT))..)
FLOW_HOME     ?= /opt/orfs/flow
READY_ODB     ?= $(or $(FLOW_RESULTS),$(READY_ROOT)/build/flow/results/asap7/kromeriz_pnc/base)/6_final.odb
READY_SPEF    ?= $(dir $(READY_ODB))6_final.spef
READY_SDC     ?= $(READY_ROOT)/flow/constraints/kromeriz_pnc.sdc
READY_WORK    ?= $(READY_ROOT)/build/ready_path
READY_THREADS ?= 4

.PHONY: ready-path

# registered demapper ready to every gate and register it freezes, SS, func mode
ready-path:
	OMP_NUM_THREADS=$(READY_THREADS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(READY_ROOT)/flow/config.mk WORK_HOME=$(abspath $(READY_WORK)) \
		NUM_CORES=$(READY_THREADS) CORNERS=slow \
		run RUN_SCRIPT=$(READY_SCRIPT) RUN_LOG_NAME_STEM=ready_path \
		PNC_ODB=$(abspath $(READY_ODB)) PNC_SPEF=$(abspath $(READY_SPEF)) \
		PNC_SDC_FILE=$(abspath $(READY_SDC)) PNC_WORK=$(abspath $(READY_WORK)) \
		PNC_REPORT=$(abspath $(READY_WORK))/ready_path.txt
