# ============================================================================
# gplace.tcl : global placement and electrical repair of the top
# ============================================================================

source flow/common/kit.tcl
source flow/dbe_top/advance.tcl

set dir $::env(TOP_DIR)
read_db $dir/7_scan.odb
source flow/dbe_top/views.tcl
read_sdc constraints/dbe_top_func.sdc
set_dont_use $dont_use_cells

# scan_en left free
# Repair then buffers its tree. Its paths are a shift-mode matter, which the
# sign-off modes time by case analysis, so the flow's functional timing
# leaves them out.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source flow/common/place.tcl

hold_advance_budget 889

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Synthesis buffers go, so the placer sees the real nets. Constant tile
# inputs get a tie cell each, placed beside the pin. buffer_ports skips
# inputs under case analysis, so those with loads get their buffer here.

remove_buffers
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {$name in {clk ring_clk} || [llength $loads] == 0} {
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
# Stall sources at the spine center
# ----------------------------------------------------------------------------
# The input stage (input register, in_valid, expose_q, step_q and take_q)
# and room_q form the advance. They are kept in a region just south of the
# SRAM block, at the middle of the spine, so that the advance tree reaches
# both tile rows, the SRAM controls and the west pins in one cycle. The core
# reset synchronizer joins them, since its last stage gates s_pix_tready.
# The pin register with its skid (pin_*) and the two registered terms of
# its ready (ready_*) stay free, so that the placer may pull them toward the
# west pins.

set sram_left 1e12
set sram_right -1e12
set sram_bottom 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    set sram_left   [expr {min($sram_left, [$box xMin])}]
    set sram_right  [expr {max($sram_right, [$box xMax])}]
    set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
  }
}
set spine_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbe_tile" && [$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  }
}

# The region spans the block's width and 20 um more each side. The global
# placer counts the keep-out's placement blockage against every region, so a
# region much smaller than the blockage gets a negative density and diverges.
set gap    [expr {round(1.5 * $dbu)}]
set reach  [expr {round(20.0 * $dbu)}]
set region [odb::dbRegion_create $block stall_sources]
odb::dbBox_create $region [expr {$sram_left - $reach}] [expr {$spine_bottom + $gap}] \
  [expr {$sram_right + $reach}] [expr {$sram_bottom - $gap}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region stall_sources]

set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match u_stream_in.* $name] && ![string match u_stream_in.ready_* $name] &&
       ![string match u_stream_in.pin_* $name]) ||
      [string match u_output.room_q* $name] || [string match u_core_reset.* $name]} {
    $group addInst $inst
    incr members
  }
}
foreach source {in_valid expose_q room_q} {
  if {[llength [lsearch -all -glob [lmap inst [$group getInsts] {$inst getName}] *.${source}*]] != 1} {
    error "stall source $source not found once in the region"
  }
}
puts "stall source region: $members cells"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Signals route on M2 to M7, clocks from M4. M8 and M9 carry only power.
# The placer's own congestion estimate over the tile rows reads up to 1.6
# and its routability mode then diverges, while global routing of the placed
# top finds no overflow at 5% use, so only timing drives the placement.

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# In the first detailed routes of the top, 5,000 of 6,400 first-pass
# violations (M2 and M3 spacing, end of line and shorts at cell pins) lay in
# the cells packed 10 to 30 um beside the SRAM block's pin edges. The global
# placer pads every cell by two sites on each side, which the sparse spine
# affords. The legalizer is given no padding: with the keep-out's blockage it
# stops in checkPadding (signal 11).
global_placement -timing_driven -density 0.60 -pad_left 2 -pad_right 2

estimate_parasitics -placement
repair_design

report_placed $dir/reports/8_gplace.rpt
write_db $dir/8_gplace.odb
