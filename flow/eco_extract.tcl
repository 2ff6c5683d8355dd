# Parasitics of a routed database (ECO_INPUT) for the ECO round's next
# step, written to ECO_SPEF. Extraction drops the
# detailed router's patches from the database in memory, so it runs in a
# session of its own, which writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
