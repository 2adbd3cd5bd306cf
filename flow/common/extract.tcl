# ============================================================================
# extract.tcl : final database, DEF and extracted SPEF of a level
# ============================================================================
# Sourced by a final stage after fill, with dir set to its build folder.

# Extraction drops the router's patches, so the database and DEF are
# written first.
write_db $dir/final.odb
write_def $dir/final.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, read for both corners. The SPEF
# is read again after the SDC, whose set_load is otherwise timed wrongly.

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $dir/final.spef

proc read_parasitics {file} {
  read_spef -corner SS $file
  read_spef -corner FF $file
}
read_parasitics $dir/final.spef
set ::clock_tree_built 1
