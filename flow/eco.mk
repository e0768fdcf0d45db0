ECO_IN      ?= $(FLOW_RESULTS)/5_2_route_pre_eco.odb
ECO_OUT      = $(FLOW_RESULTS)/5_2_route.odb
ECO_NETS     = $(FLOW_RESULTS)/5_2_eco_nets.txt
ECO_CHECKED ?= $(ECO_OUT)

ECO_WIRES = PNC_WIRES_ODB=$(1) PNC_WIRES_OUT=$(2) \
	openroad -no_init -no_splash -exit -threads 1 $(FLOW_SCRIPTS)/eco_wires.tcl

# wires of every net the ECO did not list must be exactly as the router left them
ECO_WIRE_CHECK = mkdir -p $(FLOW_REPORTS) && \
	$(call ECO_WIRES,$(ECO_IN),$(FLOW_REPORTS)/eco_before.wires) && \
	$(call ECO_WIRES,$(ECO_CHECKED),$(FLOW_REPORTS)/eco_after.wires) && \
	{ tclsh $(FLOW_SCRIPTS)/eco_wire_check.tcl $(FLOW_REPORTS)/eco_before.wires \
		$(FLOW_REPORTS)/eco_after.wires $(ECO_NETS) > $(FLOW_REPORTS)/eco_wire_check.txt && \
		cat $(FLOW_REPORTS)/eco_wire_check.txt || { cat $(FLOW_REPORTS)/eco_wire_check.txt; false; }; }

.PHONY: eco eco-wire-check

# hold repair on the router's database, then fill as before
eco: route
	$(FLOW_STAGE) eco --after route \
		--inputs $(addprefix $(FLOW_SCRIPTS)/,eco.tcl eco_wires.tcl eco_wire_check.tcl) \
			$(FLOW_SOURCE)/constraints/kromeriz_pnc.sdc \
		--outputs $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
		--run "$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
				PNC_ECO_IN=$(ECO_IN) PNC_ECO_OUT=$(ECO_OUT) PNC_ECO_NETS=$(ECO_NETS) && \
			$(ECO_WIRE_CHECK) && \
			$(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc"

eco-wire-check:
	$(ECO_WIRE_CHECK)
