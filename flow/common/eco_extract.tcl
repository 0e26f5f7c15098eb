# Extraction drops the router's patches from the database it runs on, so the
# start database is extracted in a session of its own.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FEP_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FEP_ECO_SPEF)
file delete $::env(DESIGN_NAME).totCap
