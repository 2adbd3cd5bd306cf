# ============================================================================
# views.tcl : tile LEF and Liberty for the top, one corner a session
# ============================================================================
# Liberty is written with one corner loaded and from an SDC without
# set_driving_cell: write_timing_model counts the clock port's driver into
# every arc, and with several corners loaded the fast view takes the slow
# clock-to-output. Its setup checks hold for input transitions up to the
# top's limit, which each data input carries (timing_model.tcl).

source flow/common/kit.tcl
source flow/common/timing_model.tcl

set dir $::env(TILE_DIR)
read_db $dir/final.odb

set sdc $dir/views/dbe_tile_views.sdc
file mkdir $dir/views
exec grep -v {^set_driving_cell} constraints/dbe_tile_func.sdc > $sdc

# Extracted parasitics, read again after the SDC so that its loads count
read_spef $dir/final.spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $dir/final.spef

# The top times shift through the tile too, so the view keeps scan_en's arcs.
unset_case_analysis [get_ports scan_en]

set suffix [string tolower $corner]
write_bounded_model dbe_tile_$suffix dbe_tile $dir/views/dbe_tile_$suffix.lib \
  [top_slew_limit]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $dir/views/dbe_tile.lef
}
