# ============================================================================
# cts.tcl : clock trees and repair of the top at SS and FF
# ============================================================================

source flow/common/corners.tcl
source flow/common/cell_report.tcl
source flow/common/stitch.tcl
source flow/dbe_top/advance.tcl
source flow/dbe_top/balance.tcl

set dir $::env(TOP_DIR)
read_db $dir/10_stitch.odb
source flow/dbe_top/corner_views.tcl
read_top_constraints
set_dont_use $dont_use_cells
source flow/common/place.tcl
source flow/dbe_top/regions.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Placed clock buffer, name_buffer, on its own output net, name
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# The spine center is the middle of the SRAM block's central channel, level
# with the middle of the spine.

set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    dbe_tile {
      regexp {\[(\d+)\\?\]} [$inst getName] -> index
      lappend tiles [list $index $inst]
    }
    fakeram7_64x256 {
      lappend srams $inst
    }
  }
}
set tiles [lsort -integer -index 0 $tiles]

set sram_left  1e12
set sram_right -1e12
foreach sram $srams {
  set sram_left  [expr {min($sram_left, [microns [[$sram getBBox] xMin]])}]
  set sram_right [expr {max($sram_right, [microns [[$sram getBBox] xMax]])}]
}
set spine_bottom [microns [[[lindex $tiles 0 1] getBBox] yMax]]
set spine_top    [microns [[[lindex $tiles 1 1] getBBox] yMin]]
set center_x [expr {($sram_left + $sram_right) / 2}]
set center_y [expr {($spine_bottom + $spine_top) / 2}]

set column_x {}
for {set column 0} {$column < 8} {incr column} {
  set box [[lindex $tiles [expr {2 * $column}] 1] getBBox]
  lappend column_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Clock sinks off the port net
# ----------------------------------------------------------------------------
# The SRAMs' clock pins are taken off, since the tree builder would put them
# on a macro tree, and joined to a leaf of the register tree after it. The
# tiles' pins and the top's own sinks are moved to the two subtrees below.

set clk [$block findNet clk]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}
set tile_pins {}
foreach tile $tiles {
  set iterm [[lindex $tile 1] findITerm clk]
  $iterm disconnect
  lappend tile_pins $iterm
}
set top_sinks [$clk getITerms]
foreach iterm $top_sinks {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------
# clk enters at the middle of the south edge, in the channel between tiles 6
# and 8. One buffer at the south edge of the spine drives the center buffer,
# from which both subtrees diverge.

set root   [clock_buffer clk_root BUFx16f_ASAP7_75t_R $center_x [expr {$spine_bottom + 1.0}] $clk]
set center [clock_buffer clk_center BUFx16f_ASAP7_75t_R $center_x $center_y $root]

# ----------------------------------------------------------------------------
# Tile subtree
# ----------------------------------------------------------------------------
# An H tree that reaches the 16 tile pins and nothing else: from the center
# to nodes two column pitches west and east, to a node between the columns of
# each pair, and to a buffer 2 um in front of each tile pin. Every pin is at
# the same wire length from the center. Its nets take a rule of double
# spacing on M6 and M7. The kit allows only a few wire widths on those
# layers, and twice the minimum is not one of them.

set halves {}
foreach side {west east} first {0 4} {
  set x [expr {([lindex $column_x [expr {$first + 1}]] + [lindex $column_x [expr {$first + 2}]]) / 2}]
  lappend halves [clock_buffer clk_tile_$side BUFx16f_ASAP7_75t_R $x $center_y $center]
}
set pairs {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {([lindex $column_x [expr {2 * $pair}]] + [lindex $column_x [expr {2 * $pair + 1}]]) / 2}]
  lappend pairs [clock_buffer clk_tile_pair_$pair BUFx16f_ASAP7_75t_R $x $center_y [lindex $halves [expr {$pair / 2}]]]
}
foreach tile $tiles iterm $tile_pins {
  lassign $tile index inst
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$inst getOrient] eq "R0"} {
    set y [expr {[microns [$box yMax]] + 2.0}]
  } else {
    set y [expr {[microns [$box yMin]] - 2.0}]
  }
  set pair [expr {$index / 4}]
  $iterm connect [clock_buffer clk_tile_pin_$index BUFx12f_ASAP7_75t_R $x $y [lindex $pairs $pair]]
}

create_ndr -name clock_tile_tree -spacing {M6:0.064 M7:0.064}
foreach net [$block getNets] {
  if {[string match clk_tile_* [$net getName]]} {
    assign_ndr -ndr clock_tile_tree -net [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Register subtree
# ----------------------------------------------------------------------------
# The top's clock gates and free registers hang on one net from the spine
# center, whose root later takes the chain that brings them to the tiles'
# mean arrival. The tree builder builds the tree below it and below every
# gate, so that each gate drives a buffer level and not its whole group.

set registers [clock_buffer clk_top_root BUFx16f_ASAP7_75t_R $center_x [expr {$center_y - 4.0}] $center]
foreach iterm $top_sinks {
  $iterm connect $registers
}
global_connect
legalize -max_displacement {150 150}

# One buffer level below each gate
# Each gate's registers are split by position into clusters of at most 16
# registers and 60 um of width plus height, halving each set across its
# longer side, with a buffer at the center of each cluster. Every register
# clock pin is then a short wire from a buffer (60 ps of slew at TT), and
# every register of a group is one level below its gate. The gate moves to
# the center of its group and is sized for the buffers it drives.
proc split_cluster {registers limit reach} {
  set xs [lmap register $registers {lindex $register 1}]
  set ys [lmap register $registers {lindex $register 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $registers] == 1 || ([llength $registers] <= $limit && $width + $height <= $reach)} {
    return [list $registers]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $registers]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit $reach] \
                 [split_cluster [lrange $sorted $half end] $limit $reach]]
}

set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# Free registers behind stand-in buffers
# The free registers hang on buffers in the place of a gate, in groups of at
# most 48 within 150 um, so that their branches have the levels of the gated
# ones. Balanced by a chain of 15 buffers instead, the west pin register was
# clocked 85 ps after the mean at FF while balanced at SS, and the pixel
# inputs missed hold by up to 40 ps.
set free_registers {}
foreach iterm [[$block findNet clk_top_root] getITerms] {
  if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend free_registers [list $iterm {*}[instance_centre [$iterm getInst]]]
  }
}
set drivers {}
set stand_ins 0
foreach members [split_cluster $free_registers 48 150.0] {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  set net [clock_buffer clk_free_$stand_ins BUFx12f_ASAP7_75t_R \
    [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] [$block findNet clk_top_root]]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend drivers [list [$block findInst clk_free_${stand_ins}_buffer] $net]
  incr stand_ins
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend drivers [list $inst [[$inst findITerm GCLK] getNet]]
  }
}

set gates 0
set leaf_buffers 0
foreach driver $drivers {
  lassign $driver inst net
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [list $iterm {*}[instance_centre [$iterm getInst]]]
    }
  }
  set groups [split_cluster $registers 16 60.0]
  set clusters [llength $groups]
  set sum_x 0.0
  set sum_y 0.0
  foreach members $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set name clk_leaf_$leaf_buffers
    set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    incr leaf_buffers
  }
  $inst setLocation [expr {round(($sum_x / $clusters) * $dbu)}] [expr {round(($sum_y / $clusters) * $dbu)}]
  if {$clusters > 2} {
    set master ICGx8DC_ASAP7_75t_R
  } elseif {$clusters > 1} {
    set master ICGx4_ASAP7_75t_R
  } else {
    set master ""
  }
  if {$master ne "" && [string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  incr gates
}
global_connect
legalize -max_displacement {150 150}
puts "$gates gates and stand-ins ($stand_ins) drive $leaf_buffers leaf buffers"
puts "[llength $top_sinks] sinks on the register subtree"

# The tree builder builds the register subtree to the gates and the free
# registers, and the ring clock's own tree.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -clk_nets "clk_top_root ring_clk" \
  -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# The builder places its buffers where the sinks pull them, some over the SRAM
# block, and the legalizer moves those up to 30 um. Legalizing before the
# branches are timed keeps that from upsetting their balance.
legalize -max_displacement {150 150}

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------
# Each SRAM takes a buffer of its own on the leaf of the free registers whose
# buffer stands nearest its clock pin. Its clock pin is about 25 fF, which on
# a shared leaf would push that leaf's registers over 60 ps of slew at TT.

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[string match clk_tile_* [$net getName]]} {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  if {$count > 0 && [clock_source_net [$net getName]] eq "clk"} {
    lappend leaves [list $net [instance_centre [$driver getInst]]]
  }
}
set sram_index 0
foreach sram $srams {
  set box [[$sram findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net point
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$sram findITerm clk] connect $best
  set pin [get_pins -of_objects [get_nets [$best getName]] -filter "name == clk"]
  if {$x < [microns [[$sram getBBox] xMin]] + 1.0} {
    set x [expr {$x - 12.0}]
  } else {
    set x [expr {$x + 12.0}]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$best getName]] -load_pins $pin \
    -location [list $x $y] -buffer_name clk_sram_buffer_$sram_index -net_name clk_sram_$sram_index
  puts [format "%s clock on %s, %.1f um from its buffer" [$sram getName] [$best getName] $best_distance]
  incr sram_index
}

# ----------------------------------------------------------------------------
# Branch balancing and the chain
# ----------------------------------------------------------------------------
# The top's branches are first brought to their latest mean arrival. The
# chain at the register subtree's root, or at the tile trunk if the tiles
# are later, then brings the two subtrees to one mean.

# The constraints' port budgets count from the register nearest the mean
# clock arrival, which is picked as they are read: the wires are estimated
# first, or the pick is made on ideal wires (section 9.1 of the
# specification).
set ::clock_tree_built 1
estimate_parasitics -placement
read_top_constraints
estimate_parasitics -placement
report_hierarchy_skew $dir/reports/11_cts_skew_built.rpt
foreach pass {1 2} {
  set target [balance_branches cts$pass {estimate_parasitics -placement}]
  balance_branches leaves$pass {estimate_parasitics -placement} leaves $target
  align_subtrees cts$pass {estimate_parasitics -placement}
  legalize -max_displacement {150 150}
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Repair with the built trees
# ----------------------------------------------------------------------------
# The SDC is read again so that the port budgets count from the trees' mean
# clock arrival. Setup is repaired with 20 ps and hold with 30 ps to spare
# at both corners, since extraction of the routed top took up to 50 ps of
# hold from the estimates (runs top_f and top_g). The timing repair keeps
# every buffer, since removing one can lengthen a net past its slew limit (a
# tile's output across the die reached 650 ps), and clones no gate, since it
# cloned the register subtree's root buffer.

estimate_parasitics -placement
read_top_constraints
estimate_parasitics -placement
report_corners $dir/reports/11_cts_before_repair.rpt
report_clocks $dir/reports/11_cts_clock_before_repair.rpt
report_hierarchy_skew $dir/reports/11_cts_skew_before_repair.rpt
report_ring_scan $dir/reports/11_cts_ring_scan_before_repair.rpt

repair_design
repair_timing -setup -hold -setup_margin 20 -hold_margin 30 -repair_tns 100 -skip_buffer_removal \
  -skip_gate_cloning -max_buffer_percent 60
legalize -max_displacement {150 150}
estimate_parasitics -placement

# Scan inputs get hold margin of their own. The extracted tops of runs top_g
# and top_h missed hold only at scan inputs (SI) and the tiles' scan inputs,
# on shift paths between branches of the register subtree and from the
# scan_in ports, where routing moved the capture branch's arrival by up to
# 59 ps against the estimate, while most of them gained. A buffer there costs
# no functional path, so each such input whose setup slack allows it is
# padded to 50 ps of hold, or 75 ps from a port, whose input budget counts
# from the mean arrival and so takes the capture branch's whole shift.
source flow/dbe_top/scan_hold.tcl
pad_scan_hold cts odb 50.0 75.0 40.0 3 {
  legalize -max_displacement {150 150}
  estimate_parasitics -placement
}
report_corners $dir/reports/11_cts_scan_hold.rpt
repair_design -slew_margin 10
legalize -max_displacement {150 150}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corners $dir/reports/11_cts_corners.rpt
report_clocks $dir/reports/11_cts_clock.rpt
report_hierarchy_skew $dir/reports/11_cts_skew.rpt
report_ring_scan $dir/reports/11_cts_ring_scan.rpt
report_placed $dir/reports/11_cts.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $dir/reports/11_cts.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 \
  -format full_clock_expanded                          >> $dir/reports/11_cts.rpt
report_advance $dir/reports/11_advance.rpt 889
report_cells $dir/reports/11_cts_cells.rpt
write_db $dir/11_cts.odb
