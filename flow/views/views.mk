VIEWS_DIR  = $(FLOW_ROOT)/build/views
FINAL_ODB  = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS  = $(FLOW_RESULTS)/6_final.gds

.PHONY: views

# one session per corner, so each Liberty view keeps its own delays
views: final
	mkdir -p $(VIEWS_DIR)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/views/write_views.tcl RUN_LOG_NAME_STEM=views_ss \
		CORNERS=slow PNC_ODB=$(FINAL_ODB) PNC_VIEWS=$(VIEWS_DIR) PNC_VIEW_TAG=ss
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/views/write_views.tcl RUN_LOG_NAME_STEM=views_ff \
		CORNERS=fast PNC_ODB=$(FINAL_ODB) PNC_VIEWS=$(VIEWS_DIR) PNC_VIEW_TAG=ff
	cp $(FINAL_GDS) $(VIEWS_DIR)/kromeriz_pnc.gds
	cp $(FLOW_SOURCE)/constraints/kromeriz_pnc.sdc $(VIEWS_DIR)/kromeriz_pnc.sdc
	cp $(FLOW_SOURCE)/pin_order.cfg $(VIEWS_DIR)/pin_order.cfg
	for view in kromeriz_pnc.gds kromeriz_pnc.lef kromeriz_pnc_ss.lib kromeriz_pnc_ff.lib \
		kromeriz_pnc.v kromeriz_pnc.spef kromeriz_pnc.sdc; do \
		test -s $(VIEWS_DIR)/$$view || { echo "missing view $$view"; exit 1; }; done
