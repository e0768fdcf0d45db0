VIEWS_DIR     ?= $(FLOW_ROOT)/build/views
VIEWS_WORK    ?= $(FLOW_ROOT)/build/views_work
VIEWS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_SCRIPTS := $(FLOW_SOURCE)/views
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

VIEWS_FILES = kromeriz_pnc.gds kromeriz_pnc.lef kromeriz_pnc.v pin_order.cfg \
	kromeriz_pnc_ss.lib kromeriz_pnc_ff.lib kromeriz_pnc_ss.spef kromeriz_pnc_ff.spef \
	kromeriz_pnc_func_ss.sdc kromeriz_pnc_func_ff.sdc kromeriz_pnc_shift_ss.sdc kromeriz_pnc_shift_ff.sdc

VIEWS_RUN = $(FLOW_ORFS) run PNC_ODB=$(VIEWS_ODB) PNC_VIEWS=$(VIEWS_DIR) PNC_VIEWS_WORK=$(VIEWS_WORK)

.PHONY: views views-check

# Every corner gets sessions of its own: with two corners loaded, the fast
# model takes the slow clock-to-output. Parasitics come first, then the
# hand-off constraints of both modes, then the timing model from the func
# ones, which is fitted at a small top to the database's slack at each port.
define VIEWS_CORNER
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
		CORNERS=$(2) PNC_VIEW_TAG=$(1)
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_func_$(1) \
		CORNERS=$(2) PNC_VIEW_TAG=$(1) PNC_MODE=func
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_shift_$(1) \
		CORNERS=$(2) PNC_VIEW_TAG=$(1) PNC_MODE=shift
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_model.tcl RUN_LOG_NAME_STEM=views_model_$(1) \
		CORNERS=$(2) PNC_VIEW_TAG=$(1)
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/fit_model.tcl RUN_LOG_NAME_STEM=views_fit_$(1) \
		CORNERS=$(2) PNC_VIEW_TAG=$(1)
endef

views: final
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(call VIEWS_CORNER,ss,slow)
	$(call VIEWS_CORNER,ff,fast)
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/open_pin_access.py $(VIEWS_DIR)/kromeriz_pnc.lef $(VIEWS_TECH_LEF)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/kromeriz_pnc.gds
	cp $(FLOW_SOURCE)/pin_order.cfg $(VIEWS_DIR)/pin_order.cfg
	@for view in $(VIEWS_FILES); do \
		test -s $(VIEWS_DIR)/$$view || { echo "views: missing $$view"; exit 1; }; done
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR)"

# read-back of every view, and the ports against their budgets at SS and FF;
# a model must show no port with more slack than the database
define VIEWS_CHECK_CORNER
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/check_abstract.tcl RUN_LOG_NAME_STEM=views_check_abstract_$(1) \
		CORNERS=$(2) PNC_VIEW_TAG=$(1)
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/check_netlist.tcl RUN_LOG_NAME_STEM=views_check_func_$(1) \
		CORNERS=$(2) PNC_VIEW_TAG=$(1) PNC_MODE=func
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/check_netlist.tcl RUN_LOG_NAME_STEM=views_check_shift_$(1) \
		CORNERS=$(2) PNC_VIEW_TAG=$(1) PNC_MODE=shift
endef

views-check:
	@for view in $(VIEWS_FILES); do \
		test -s $(VIEWS_DIR)/$$view || { echo "views-check: missing $$view"; exit 1; }; done
	rm -rf $(VIEWS_WORK)/check
	mkdir -p $(VIEWS_WORK)/check
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/check_gds.py $(VIEWS_DIR)/kromeriz_pnc.gds $(VIEWS_DIR)/kromeriz_pnc.lef
	$(call VIEWS_CHECK_CORNER,ss,slow)
	$(call VIEWS_CHECK_CORNER,ff,fast)
	cat $(VIEWS_WORK)/check/*.txt
	@echo "views-check: every view read back"
