ECO_IN      ?= $(FLOW_RESULTS)/5_2_route_pre_eco.odb
ECO_MID      = $(FLOW_RESULTS)/5_2_eco_1.odb
ECO_SECOND   = $(FLOW_RESULTS)/5_2_eco_2.odb
ECO_THIRD    = $(FLOW_RESULTS)/5_2_eco_3.odb
ECO_OUT      = $(FLOW_RESULTS)/5_2_route.odb
ECO_NETS     = $(FLOW_RESULTS)/5_2_eco_nets.txt
ECO_SPEF     = $(FLOW_RESULTS)/5_2_eco.spef
ECO_FREE     = $(FLOW_RESULTS)/5_2_eco_3_free.txt

# One pass of the ECO: $(1) in, $(2) out, $(3) the nets it routed again, $(4)
# its log name. The parasitics come from a session of their own, since
# extraction re-encodes wires.
ECO_PASS = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=$(4)_extract \
		PNC_ECO_IN=$(1) PNC_ECO_SPEF=$(ECO_SPEF) && \
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=$(4) \
		PNC_ECO_IN=$(1) PNC_ECO_OUT=$(2) PNC_ECO_NETS=$(3) PNC_ECO_SPEF=$(ECO_SPEF)

# The closing pass: the router's checker names the nets of its markers
# beside the earlier passes' nets ($(5)), and change_eco.tcl repairs past
# the bars, buffers clock leaves over the clock slew bar and routes those
# nets again with its own.
ECO_CLOSING_PASS = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/change_markers.tcl RUN_LOG_NAME_STEM=$(4)_markers \
		PNC_ECO_IN=$(1) PNC_ECO_OWN='$(5)' PNC_ECO_FREE=$(ECO_FREE) && \
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=$(4)_extract \
		PNC_ECO_IN=$(1) PNC_ECO_SPEF=$(ECO_SPEF) && \
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/change_eco.tcl RUN_LOG_NAME_STEM=$(4) \
		PNC_ECO_IN=$(1) PNC_ECO_OUT=$(2) PNC_ECO_NETS=$(3) PNC_ECO_SPEF=$(ECO_SPEF) \
		PNC_ECO_OWN='$(5)' PNC_ECO_FREE=$(ECO_FREE)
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

.PHONY: eco close close2 eco-wire-check

# Two passes of repair with its routing, since the first pass's repair works
# on estimated wires for the nets it changes (run eco-4); a pass with nothing
# to repair passes its input on.
eco: route
	$(FLOW_STAGE) eco --after route \
		--inputs $(addprefix $(FLOW_SCRIPTS)/,eco_util.tcl eco_extract.tcl eco.tcl eco_wires.tcl eco_wire_check.tcl) \
			$(FLOW_SOURCE)/constraints/kromeriz_pnc.sdc \
		--outputs $(ECO_SECOND) $(ECO_NETS).1 $(ECO_NETS).2 \
		--run "$(call ECO_PASS,$(ECO_IN),$(ECO_MID),$(ECO_NETS).1,5_2_eco_1) && \
			$(call ECO_PASS,$(ECO_MID),$(ECO_SECOND),$(ECO_NETS).2,5_2_eco_2)"

# Two closing passes, each a stage. The first works on the second pass's
# database (route-12: two corner spacings beside nets of the first pass, and
# a clock leaf at 91.5 ps, went on to sign-off after two passes). The second
# routes again what the first one's own routing left beside held wiring
# (route-12: three corner spacings around a net freed in its third round),
# then comes the check of every other net's wiring against the router's, and
# fill as before.
ECO_CLOSE_INPUTS = $(addprefix $(FLOW_SCRIPTS)/,eco_util.tcl eco_extract.tcl eco.tcl eco_hold.tcl change_eco.tcl \
	change_markers.tcl clock_leaf.tcl eco_wires.tcl eco_wire_check.tcl) $(FLOW_SOURCE)/constraints/kromeriz_pnc.sdc

close: eco
	$(FLOW_STAGE) close --after eco --inputs $(ECO_CLOSE_INPUTS) \
		--outputs $(ECO_THIRD) $(ECO_NETS).3 \
		--run "$(call ECO_CLOSING_PASS,$(ECO_SECOND),$(ECO_THIRD),$(ECO_NETS).3,5_2_eco_3,$(ECO_NETS).1 $(ECO_NETS).2)"

close2: close
	$(FLOW_STAGE) close2 --after close --inputs $(ECO_CLOSE_INPUTS) \
		--outputs $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
		--run "$(call ECO_CLOSING_PASS,$(ECO_THIRD),$(ECO_OUT),$(ECO_NETS).4,5_2_eco_4,$(ECO_NETS).1 $(ECO_NETS).2 $(ECO_NETS).3) && \
			cat $(ECO_NETS).1 $(ECO_NETS).2 $(ECO_NETS).3 $(ECO_NETS).4 > $(ECO_NETS) && \
			$(ECO_WIRE_CHECK) && \
			$(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc"

eco-wire-check:
	$(ECO_WIRE_CHECK)
