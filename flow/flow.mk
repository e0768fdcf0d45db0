FLOW_SOURCE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT    := $(abspath $(FLOW_SOURCE)/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_RTL     ?= $(FLOW_ROOT)/rtl
FLOW_THREADS ?= 8

FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/kromeriz_pnc/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/kromeriz_pnc/base
FLOW_REPORTS  = $(FLOW_WORK)/reports
FLOW_SCRIPTS  = $(FLOW_SOURCE)/scripts
FLOW_RTL_FILES = $(filter-out %/pnc_clock_gate.sv,$(sort $(wildcard $(FLOW_RTL)/*.sv)))

# ORFS runs one step at a time on a fixed thread count, whatever make's -j
FLOW_ORFS = OMP_NUM_THREADS=$(FLOW_THREADS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk WORK_HOME=$(FLOW_WORK) RTL_DIR=$(FLOW_RTL) \
	NUM_CORES=$(FLOW_THREADS)
FLOW_UNITS    = $(FLOW_WORK)/units
FLOW_UNITS_RESULTS = $(FLOW_UNITS)/results/asap7/kromeriz_pnc/base

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

FLOW_STAGE = python3 $(FLOW_ROOT)/scripts/flow_stage.py --work $(FLOW_WORK) \
	--config $(FLOW_SOURCE)/config.mk --setting "$(FLOW_RTL) $(FLOW_HOME)"

.PHONY: synth floorplan place cts grt route eco final layout-pictures flow-ci flow-checks flow-units flow-report print-placed-odb \
	shift-clocks

synth:
	$(FLOW_STAGE) yosys \
		--inputs $(FLOW_RTL_FILES) $(FLOW_SOURCE)/cells/pnc_clock_gate.v $(FLOW_SCRIPTS)/synth_registers.tcl \
		--outputs $(FLOW_RESULTS)/1_2_yosys.v \
		--run "rm -f $(FLOW_RESULTS)/clock_period.txt && $(FLOW_ORFS) $(FLOW_RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys"
	$(FLOW_STAGE) synth --after yosys \
		--inputs $(FLOW_SOURCE)/constraints/kromeriz_pnc.sdc \
		--outputs $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc \
		--run "cp $(FLOW_SOURCE)/constraints/kromeriz_pnc.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && $(FLOW_ORFS) do-1_synth"

floorplan: synth
	$(FLOW_STAGE) floorplan --after synth \
		--inputs $(FLOW_SOURCE)/pdn.tcl $(FLOW_SOURCE)/pin_order.cfg \
			$(addprefix $(FLOW_SCRIPTS)/,floorplan_size.tcl floorplan_post.tcl scan_util.tcl macro_place.tcl tapcell_post.tcl) \
		--outputs $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
		--run "$(FLOW_ORFS) do-floorplan"

place: floorplan
	$(FLOW_STAGE) place --after floorplan \
		--inputs $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/place_repair.tcl \
		--outputs $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc \
		--run "$(FLOW_ORFS) do-place"

cts: place
	$(FLOW_STAGE) cts --after place \
		--inputs $(FLOW_SCRIPTS)/cts_pre.tcl $(FLOW_SCRIPTS)/cts_post.tcl \
			$(FLOW_SCRIPTS)/scan_reorder.tcl $(FLOW_SCRIPTS)/clock_arrivals.tcl \
			$(FLOW_SOURCE)/constraints/kromeriz_pnc.sdc \
		--outputs $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc \
		--run "$(FLOW_ORFS) do-cts"

grt: cts
	$(FLOW_STAGE) grt --after cts \
		--inputs $(FLOW_SCRIPTS)/grt_pre.tcl $(FLOW_SCRIPTS)/grt_post.tcl \
		--outputs $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc \
		--run "$(FLOW_ORFS) do-5_1_grt"

route: grt
	$(FLOW_STAGE) route --after grt \
		--outputs $(FLOW_RESULTS)/5_2_route_pre_eco.odb \
		--run "$(FLOW_ORFS) do-5_2_route && \
			cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_pre_eco.odb"

include $(FLOW_SOURCE)/eco.mk

final: close2
	$(FLOW_STAGE) final --after close2 \
		--inputs $(FLOW_SCRIPTS)/final_pre.tcl \
		--outputs $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds \
		--run "$(FLOW_ORFS) do-finish do-gds"

# checks on the placed design: every mode's constraints against the netlist,
# legal macros and a connected grid, then the floorplan and scan targets
define FLOW_CHECKS
	@mkdir -p $(FLOW_REPORTS)
	for mode in flow func shift; do \
		$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/placed_checks.tcl RUN_LOG_NAME_STEM=placed_checks_$$mode \
			PNC_MODE=$$mode PNC_ODB=$(PLACED_ODB) || exit 1; \
		python3 $(FLOW_ROOT)/scripts/check_sta_log.py $(FLOW_LOGS)/placed_checks_$$mode.log || exit 1; \
	done
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --odb $(PLACED_ODB) \
		> $(FLOW_REPORTS)/check_floorplan.txt; status=$$?; cat $(FLOW_REPORTS)/check_floorplan.txt; exit $$status
endef

flow-checks:
	$(FLOW_CHECKS)

SHIFT_ODB ?= $(FLOW_RESULTS)/6_final.odb
SHIFT_SDC ?= $(FLOW_SOURCE)/constraints/kromeriz_pnc.sdc

# every sink of both trees clocked in shift mode at SS, and every name of
# the constraints matched
shift-clocks:
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/shift_clocks.tcl RUN_LOG_NAME_STEM=shift_clocks \
		CORNERS=slow PNC_ODB=$(abspath $(SHIFT_ODB)) PNC_SDC_FILE=$(abspath $(SHIFT_SDC))
	python3 $(FLOW_ROOT)/scripts/check_sta_log.py $(FLOW_LOGS)/shift_clocks.log

flow-ci: place
	$(FLOW_CHECKS)
	$(FLOW_REPORT)

# cells and area per unit, from the same synthesis with the hierarchy kept
flow-units: synth
	@mkdir -p $(FLOW_REPORTS)
	$(FLOW_STAGE) units \
		--inputs $(FLOW_RTL_FILES) $(FLOW_SOURCE)/cells/pnc_clock_gate.v $(FLOW_SCRIPTS)/synth_registers.tcl \
		--outputs $(FLOW_UNITS_RESULTS)/1_2_yosys.v \
		--run "rm -f $(FLOW_UNITS_RESULTS)/clock_period.txt && \
			$(FLOW_ORFS) WORK_HOME=$(FLOW_UNITS) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
				$(FLOW_UNITS_RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys"
	$(FLOW_ORFS) WORK_HOME=$(FLOW_UNITS) run-yosys RUN_YOSYS_ARGS='-q -c $(FLOW_SCRIPTS)/unit_stat.tcl' \
		UNIT_NETLIST=$(FLOW_UNITS_RESULTS)/1_2_yosys.v UNIT_JSON=$(FLOW_UNITS)/unit_stat.json
	$(FLOW_ORFS) WORK_HOME=$(FLOW_UNITS) run-yosys RUN_YOSYS_ARGS='-q -c $(FLOW_SCRIPTS)/unit_stat.tcl' \
		UNIT_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v UNIT_JSON=$(FLOW_UNITS)/flat_stat.json
	python3 $(FLOW_ROOT)/scripts/unit_figures.py $(FLOW_UNITS)/unit_stat.json $(FLOW_UNITS)/flat_stat.json \
		> $(FLOW_REPORTS)/units.txt
	cat $(FLOW_REPORTS)/units.txt

print-placed-odb:
	@echo $(PLACED_ODB)

# placement figures, worst paths and picture
define FLOW_REPORT
	@mkdir -p $(FLOW_REPORTS)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/place_report.tcl RUN_LOG_NAME_STEM=place_report \
		PNC_ODB=$(PLACED_ODB) PNC_REPORT=$(FLOW_REPORTS)/place.txt
	QT_QPA_PLATFORM=offscreen PNC_ODB=$(PLACED_ODB) PNC_PICTURE=$(FLOW_REPORTS)/place.png PNC_PICTURE_KIND=placement \
		openroad -gui -no_init -no_splash -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/layout_picture.tcl
	test -s $(FLOW_REPORTS)/place.png
	cat $(FLOW_REPORTS)/place.txt
endef

flow-report:
	$(FLOW_REPORT)

# run-record pictures of the final database: layout and estimated congestion,
# written full size and as 800-pixel copies for runs/
layout-pictures:
	@mkdir -p $(FLOW_REPORTS)
	for kind in layout congestion; do \
		QT_QPA_PLATFORM=offscreen PNC_ODB=$(FLOW_RESULTS)/6_final.odb PNC_PICTURE=$(FLOW_REPORTS)/$$kind.png \
			PNC_PICTURE_KIND=$$kind openroad -gui -no_init -no_splash -exit -threads $(FLOW_THREADS) \
			$(FLOW_SCRIPTS)/layout_picture.tcl || exit 1; \
		test -s $(FLOW_REPORTS)/$$kind.png || exit 1; \
		convert $(FLOW_REPORTS)/$$kind.png -resize 800x -colors 128 PNG8:$(FLOW_REPORTS)/$$kind-small.png || exit 1; \
	done
