ECO_WORK     = $(FLOW_ROOT)/build/eco/flow
ECO_RESULTS  = $(ECO_WORK)/results/asap7/kromeriz_pnc/base
ECO_REPORTS  = $(ECO_WORK)/reports
ECO_CONFIG  := signoff/kromeriz_pnc_eco.toml
ECO_EXCEPT  := signoff/kromeriz_pnc_eco.removed.toml
ECO_LEFS     = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_DFF*.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# ORFS on the patched copy's RTL, in the ECO's own work folder
ECO_ORFS = OMP_NUM_THREADS=$(FLOW_THREADS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk WORK_HOME=$(ECO_WORK) RTL_DIR=$(FLOW_ROOT)/$(ECO_SRC)/rtl \
	NUM_CORES=$(FLOW_THREADS)

# One pass of the release's ECO stage on the ECO's database: $(1) in, $(2)
# out, $(3) the nets it routed again, $(4) its log name, $(5) the net lists
# of the earlier passes, whose markers it routes again (change_eco.tcl).
ECO_CHANGE_PASS = $(if $(5),$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/change_markers.tcl RUN_LOG_NAME_STEM=$(4)_markers \
		PNC_ECO_IN=$(1) PNC_ECO_OWN="$(5)" PNC_ECO_FREE=$(ECO_RESULTS)/$(4)_free.txt &&) \
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=$(4)_extract \
		PNC_ECO_IN=$(1) PNC_ECO_SPEF=$(ECO_RESULTS)/5_2_eco.spef && \
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/change_eco.tcl RUN_LOG_NAME_STEM=$(4) \
		PNC_ECO_IN=$(1) PNC_ECO_OUT=$(2) PNC_ECO_NETS=$(3) PNC_ECO_SPEF=$(ECO_RESULTS)/5_2_eco.spef \
		PNC_ECO_OWN="$(5)" PNC_ECO_FREE=$(ECO_RESULTS)/$(4)_free.txt

.PHONY: eco-release eco-synth eco-change eco-layout eco-except eco-signoff eco-views

# release 1.1's final database, built first where it is missing
eco-release:
	test -f $(FLOW_RESULTS)/6_final.odb || $(MAKE) final

# the patched RTL through the release's synthesis, for the ECO's own netlist
eco-synth: eco-src
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_ORFS) $(ECO_RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys

# the change's cones copied into release 1.1's final database
eco-change: eco-synth eco-release
	set -o pipefail; $(PYTHON) $(FLOW_SCRIPTS)/change_plan.py --old $(FLOW_RESULTS)/1_2_yosys.v \
		--new $(ECO_RESULTS)/1_2_yosys.v --lef $(ECO_LEFS) --ends eco/ends.txt \
		--plan $(ECO_RESULTS)/change_plan.tcl 2>&1 | tee $(ECO_REPORTS)/change_plan.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/change_apply.tcl RUN_LOG_NAME_STEM=5_0_change \
		PNC_CHANGE_IN=$(FLOW_RESULTS)/6_final.odb PNC_CHANGE_PLAN=$(ECO_RESULTS)/change_plan.tcl \
		PNC_CHANGE_SPACERS=$(ECO_RESULTS)/change_spacers.txt PNC_CHANGE_NETS=$(ECO_RESULTS)/change_nets.txt \
		PNC_CHANGE_REMOVED=$(ECO_RESULTS)/change_removed.txt PNC_CHANGE_OUT=$(ECO_RESULTS)/5_0_change.odb

# Repair and routing of the changed nets by four passes of the release's ECO
# stage, every other net's wiring checked against release 1.1's, the start
# database's fill put back, then fill, final and GDS as the release ran them.
# Each pass repairs on the wiring of the pass before: the first sees the new
# nets without wiring, so their load shows only in the second, whose slew
# buffers in turn are timed on wiring only in the third. The third and fourth
# are closing passes (change_eco.tcl): they repair past the bars by a margin
# and route again the nets of checker markers beside the earlier passes'
# nets; the fourth is there for what the third's own routing moved (change-4:
# four pins at up to 331.1 ps of slew after it). A pass that finds no miss
# and no short hold passes its database on unchanged.
eco-layout: eco-change
	$(call ECO_CHANGE_PASS,$(ECO_RESULTS)/5_0_change.odb,$(ECO_RESULTS)/5_2_eco_1.odb,$(ECO_RESULTS)/5_2_eco_nets.txt.1,5_2_eco_1)
	$(call ECO_CHANGE_PASS,$(ECO_RESULTS)/5_2_eco_1.odb,$(ECO_RESULTS)/5_2_eco_2.odb,$(ECO_RESULTS)/5_2_eco_nets.txt.2,5_2_eco_2)
	$(call ECO_CHANGE_PASS,$(ECO_RESULTS)/5_2_eco_2.odb,$(ECO_RESULTS)/5_2_eco_3.odb,$(ECO_RESULTS)/5_2_eco_nets.txt.3,5_2_eco_3,\
		$(ECO_RESULTS)/change_nets.txt $(ECO_RESULTS)/5_2_eco_nets.txt.1 $(ECO_RESULTS)/5_2_eco_nets.txt.2)
	$(call ECO_CHANGE_PASS,$(ECO_RESULTS)/5_2_eco_3.odb,$(ECO_RESULTS)/5_2_eco_4.odb,$(ECO_RESULTS)/5_2_eco_nets.txt.4,5_2_eco_4,\
		$(ECO_RESULTS)/change_nets.txt $(ECO_RESULTS)/5_2_eco_nets.txt.1 $(ECO_RESULTS)/5_2_eco_nets.txt.2 \
		$(ECO_RESULTS)/5_2_eco_nets.txt.3)
	cat $(ECO_RESULTS)/change_nets.txt $(ECO_RESULTS)/5_2_eco_nets.txt.1 $(ECO_RESULTS)/5_2_eco_nets.txt.2 \
		$(ECO_RESULTS)/5_2_eco_nets.txt.3 $(ECO_RESULTS)/5_2_eco_nets.txt.4 \
		> $(ECO_RESULTS)/5_2_eco_nets.txt
	$(call ECO_WIRES,$(FLOW_RESULTS)/6_final.odb,$(ECO_REPORTS)/eco_before.wires)
	$(call ECO_WIRES,$(ECO_RESULTS)/5_2_eco_4.odb,$(ECO_REPORTS)/eco_after.wires)
	tclsh $(FLOW_SCRIPTS)/eco_wire_check.tcl $(ECO_REPORTS)/eco_before.wires $(ECO_REPORTS)/eco_after.wires \
		$(ECO_RESULTS)/5_2_eco_nets.txt > $(ECO_REPORTS)/eco_wire_check.txt; \
		status=$$?; cat $(ECO_REPORTS)/eco_wire_check.txt; exit $$status
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/change_fill.tcl RUN_LOG_NAME_STEM=5_2_change_fill \
		PNC_CHANGE_IN=$(ECO_RESULTS)/5_2_eco_4.odb PNC_CHANGE_SPACERS=$(ECO_RESULTS)/change_spacers.txt \
		PNC_CHANGE_OUT=$(ECO_RESULTS)/5_2_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The start cells that the ECO removed, and those that its repair resized and
# moved, are sign-off's exceptions to the frozen placement; the file is
# committed and compared after each run.
ECO_CELLS = PNC_CELLS_ODB=$(1) PNC_CELLS_OUT=$(2) \
	openroad -no_init -no_splash -exit -threads 1 $(FLOW_SCRIPTS)/change_cells.tcl
ECO_EXCEPT_FROM = $(call ECO_CELLS,$(FLOW_RESULTS)/6_final.odb,$(ECO_REPORTS)/start.cells) && \
	$(call ECO_CELLS,$(ECO_RESULTS)/6_final.odb,$(ECO_REPORTS)/eco.cells) && \
	$(PYTHON) $(FLOW_SCRIPTS)/change_except.py $(ECO_RESULTS)/change_removed.txt $(1) \
		$(ECO_REPORTS)/start.cells $(ECO_REPORTS)/eco.cells

eco-except:
	$(call ECO_EXCEPT_FROM,$(ECO_EXCEPT))

# the project's own checks on the ECO's database, then its sign-off run and
# the ready path on that run's SS parasitics
# The layout is built where it is missing; eco-layout builds it again.
eco-signoff:
	test -f $(ECO_RESULTS)/6_final.odb || $(MAKE) eco-layout
	@failed=""; \
	$(call ECO_EXCEPT_FROM,build/eco/removed.toml) \
		&& diff $(ECO_EXCEPT) build/eco/removed.toml || failed="$$failed except"; \
	XPROP_WORK=build/eco/xprop bash tests/xprop/run.sh $(ECO_SRC)/rtl || failed="$$failed xprop"; \
	$(PYTHON) $(SCAN_SCRIPT) --odb $(ECO_RESULTS)/6_final.odb --work build/eco/scan --threads $(SCAN_THREADS) \
		|| failed="$$failed scan-shift"; \
	$(PYTHON) scripts/check_floorplan.py --odb $(ECO_RESULTS)/6_final.odb \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb || failed="$$failed floorplan"; \
	$(MAKE) check-targets TARGETS_ODB=$(ECO_RESULTS)/6_final.odb TARGETS_REPORT=build/eco/targets.txt \
		|| failed="$$failed targets"; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/kromeriz_pnc-eco || failed="$$failed signoff"; \
	$(MAKE) ready-path READY_ODB=$(ECO_RESULTS)/6_final.odb READY_WORK=build/eco/ready_path \
		READY_SPEF=build/signoff/kromeriz_pnc-eco/parasitics/SS.spef || failed="$$failed ready-path"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco-signoff: every step passed"

# hand-off views of the ECO's database and their read-back, as for the release
ECO_VIEWS = VIEWS_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_GDS=$(ECO_RESULTS)/6_final.gds \
	VIEWS_DIR=$(FLOW_ROOT)/build/eco/views VIEWS_WORK=$(FLOW_ROOT)/build/eco/views_work

eco-views:
	$(MAKE) -o final views $(ECO_VIEWS)
	$(MAKE) views-check $(ECO_VIEWS)

