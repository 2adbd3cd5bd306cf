# ============================================================================
# gplace.tcl : global placement and electrical repair of the tile
# ============================================================================

source flow/common/kit.tcl

set dir $::env(TILE_DIR)
read_db $dir/5_scan.odb
read_sdc constraints/dbe_tile_func.sdc
set_dont_use $dont_use_cells

# scan_en left free
# Repair then buffers its tree and sees the shift paths. The sign-off modes
# hold it by case analysis.
unset_case_analysis [get_ports scan_en]
source flow/common/place.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Synthesis buffers go, so the placer sees the real nets. buffer_ports skips
# inputs under case analysis, so those with loads get their buffer here.

remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

set block [ord::get_db_block]
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {$name eq "clk" || [llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Routability-driven placement estimates congestion on the tile's own layers,
# M2 to M5, with the adjustment that global routing uses.

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

global_placement -timing_driven -routability_driven -density 0.70

estimate_parasitics -placement
repair_design

report_placed $dir/reports/6_gplace.rpt
write_db $dir/6_gplace.odb
