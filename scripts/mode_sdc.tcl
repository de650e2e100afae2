# Constraints of one mode for hand-off

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# read the final layout with its extracted wires
read_db $::env(RESULTS_DIR)/$::env(PARTITION_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/$::env(PARTITION_STAGE).spef

# The port budgets are set against the registers' mean clock arrival, which
# needs the built tree. Writing them out resolves that reference to a
# register's clock pin, so the file stands alone.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 3 $::env(MODE_SDC_OUT)
puts "constraints of [file rootname [file tail $::env(MODE_SDC)]] written to $::env(MODE_SDC_OUT)"
