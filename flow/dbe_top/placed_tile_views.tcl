# ============================================================================
# placed_tile_views.tcl : tile views from the placed tile, one corner
# ============================================================================
# The top's early runs take these views, so that they need not wait for the
# routed tile. Clocks are ideal and wires are estimated from placement. As in
# the final views, one corner is loaded and set_driving_cell is left out,
# because write_timing_model counts the clock port's driver into every arc.

source flow/common/kit.tcl
source flow/common/timing_model.tcl

set dir   $::env(TILE_DIR)
set views $::env(VIEWS_DIR)
read_db $dir/7_dplace.odb

set suffix [string tolower $corner]
set sdc $views/dbe_tile_views_$suffix.sdc
file mkdir $views
exec grep -v {^set_driving_cell} constraints/dbe_tile_func.sdc > $sdc
set ::clock_tree_built 1
read_sdc $sdc

# The top times shift through the tile too, so the view keeps scan_en's arcs.
unset_case_analysis [get_ports scan_en]

source flow/common/place.tcl
estimate_parasitics -placement

write_bounded_model dbe_tile_$suffix dbe_tile $views/dbe_tile_$suffix.lib \
  [top_slew_limit]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dbe_tile.lef
}
