source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ODB)

# functional constraints, without the neighbours' drivers
# A driving cell on the clock port would be counted into every arc of the
# timing model, so an ideal input transition replaces the SDC's drivers.
set ::SIGNOFF_MODE func
read_sdc $::env(PNC_SDC_FILE)
set_input_transition 0 [all_inputs]

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set views $::env(PNC_VIEWS)
set tag $::env(PNC_VIEW_TAG)
file mkdir $views

# timing model of this session's corner
write_timing_model $views/kromeriz_pnc_$tag.lib

# corner-independent views, once
if {$tag eq "ss"} {
    write_spef $views/kromeriz_pnc.spef
    write_abstract_lef -bloat_occupied_layers $views/kromeriz_pnc.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/kromeriz_pnc.v
}
