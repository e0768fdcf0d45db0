source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ODB)

set views $::env(PNC_VIEWS)
set tag $::env(PNC_VIEW_TAG)

# parasitics
# Extraction takes the via resistance from the database, which has none of
# its own, so setRC.tcl must run first.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/kromeriz_pnc_$tag.spef

# abstract and netlist
if {$tag eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/kromeriz_pnc.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/kromeriz_pnc.v
}
