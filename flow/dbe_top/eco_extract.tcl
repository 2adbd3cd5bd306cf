# ============================================================================
# eco_extract.tcl : extracted parasitics of the routed top for its ECO
# ============================================================================
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF, and the ECO
# session reads the routed database untouched (eco.tcl).

source flow/common/kit.tcl

set dir $::env(TOP_DIR)
read_db $dir/13_droute.odb
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir $dir/scratch
write_spef $dir/scratch/14_eco.spef
