# The ECO stage's first session: parasitics of the router's database, in a
# session that writes no database, so that the wiring the ECO session keeps
# is the router's own encoding.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PNC_FLOW_DIR)/scripts/eco_util.tcl
read_db $::env(PNC_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_extract $::env(PNC_ECO_SPEF)
