source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ODB)

set views $::env(PNC_VIEWS)
set tag $::env(PNC_VIEW_TAG)
read_spef $views/kromeriz_pnc_$tag.spef

# The model's constraints are the func hand-off ones without the driving
# cells, which write_timing_model would add to every arc.
read_sdc $::env(PNC_VIEWS_WORK)/kromeriz_pnc_model_$tag.sdc
set_clock_latency -source 0 [all_clocks]

# The model is fitted to the database's port slack in a session of its own.
write_timing_model -library_name kromeriz_pnc_$tag $::env(PNC_VIEWS_WORK)/kromeriz_pnc_${tag}_unfitted.lib
