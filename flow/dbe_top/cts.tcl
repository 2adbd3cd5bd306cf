# ============================================================================
# cts.tcl : clock trees and repair of the top at SS and FF
# ============================================================================

source flow/common/corners.tcl
source flow/common/cell_report.tcl
source flow/common/stitch.tcl
source flow/dbe_top/advance.tcl

set dir $::env(TOP_DIR)
read_db $dir/10_stitch.odb
source flow/dbe_top/corner_views.tcl
read_top_constraints
set_dont_use $dont_use_cells
source flow/common/place.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Given the tiles' insertion delay, the tree builder puts the tiles and the
# clock gates on one macro tree and delays the clock gates by that insertion
# too, though the gated branches below them are about as deep as a tile's
# own tree (gated registers 590 to 810 ps against 510 in the tiles). The
# tree is therefore built without it, and balanced at the tile pins, the
# clock gates and the free registers. The SRAMs' clock pins are taken off
# before the tree, which would put them on the macro tree, and joined to a
# leaf of the free registers after it. Clock wires are estimated on M5,
# whose resistance is a third of the platform's default clock figure.

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -no_insertion_delay \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# A buffer at each tile's clock pin
# ----------------------------------------------------------------------------
# The builder hangs two or three tiles on one leaf net: in the first routed
# run such a net spanned about 200 um from the spine to the north row, and
# the far tiles' clk pins reached 389 and 355 ps of slew against 320. Each
# tile pin therefore gets its own buffer, 2 um out from the pin into the
# spine, so that the long wire is driven to a single buffer input and the
# pin sees a short one.

set k 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbe_tile"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set box   [$iterm getBBox]
  set tile  [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] >= [$tile yMax]} {
    set y [expr {$y + 2.0}]
  } else {
    set y [expr {$y - 2.0}]
  }
  set pin [get_pins [$inst getName]/clk]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets -of_objects $pin] \
    -load_pins $pin -location [list $x $y] \
    -buffer_name clk_tile_$k -net_name clk_tile_$k
  incr k
}
puts "$k tile clock pins buffered"

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------
# Each SRAM takes the leaf of the free registers whose buffer stands nearest
# its clock pin.

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && [clock_source_net [$net getName]] eq "clk"} {
    lappend leaves [list $net [instance_centre [$driver getInst]]]
  }
}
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
  puts [format "%s clock on %s, %.1f um from its buffer" [$sram getName] [$best getName] $best_distance]
}

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------
# The tree is balanced at the tile pins, the clock gates and the free
# registers, but a tile's registers are clocked 137 to 184 ps after its pin
# and the registers behind a clock gate 100 to 250 ps after it at SS. Each
# branch (a tile, a clock gate with its registers, the free registers of
# one leaf, or an SRAM) is therefore brought to the latest branch's mean
# arrival by buffers ahead of it, one stage a round, until the next stage
# would overshoot. The port budgets count from the mean arrival, so the
# port registers then meet them as planned.

set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
report_checks -path_delay max -scenes SS > /dev/null
set tile_insertion [view_insertion $::env(TILE_VIEWS)/dbe_tile_ss.lib max]

# Branches: name, pins whose mean arrival counts, pins that are delayed
set branches {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dbe_tile" *] -filter "name == clk"] {
  lappend branches [list [get_full_name $pin] [list $pin] [list $pin] $tile_insertion]
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set gated_registers($gate) {}
}
set free {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gate [clock_gate_of $net]
  if {$gate ne ""} {
    lappend gated_registers([get_cells $gate]) $pin
  } elseif {[clock_source_net [$net getName]] eq "clk"} {
    dict lappend free [$net getName] $pin
  }
}
foreach gate [array names gated_registers] {
  lappend branches [list [get_full_name $gate] $gated_registers($gate) \
    [get_pins -of_objects $gate -filter "name == CLK"] 0.0]
}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
  set pin [get_pins -of_objects $sram -filter "name == clk"]
  lappend branches [list [get_full_name $pin] [list $pin] [list $pin] 0.0]
}
dict for {net pins} $free {
  lappend branches [list $net $pins $pins 0.0]
}

proc mean_arrival {pins offset} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + $offset}]
  }
  return [expr {$sum / [llength $pins]}]
}

set target 0.0
foreach branch $branches {
  lassign $branch name counted delayed offset
  set target [expr {max($target, [mean_arrival $counted $offset])}]
}
puts [format "%d branches, latest mean arrival %.1f ps at SS" [llength $branches] $target]

set step 22.0
set added 0
for {set round 0} {$round < 16} {incr round} {
  set k 0
  foreach branch $branches {
    lassign $branch name counted delayed offset
    if {[mean_arrival $counted $offset] + $step / 2.0 >= $target} {
      continue
    }
    set nets {}
    foreach pin $delayed {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $nets {
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets $net] -load_pins $pins \
        -buffer_name clk_balance_${round}_$k -net_name clk_balance_${round}_$k
      incr k
    }
  }
  if {$k == 0} {
    break
  }
  incr added $k
  estimate_parasitics -placement
  report_checks -path_delay max -scenes SS > /dev/null
}
puts "branches balanced with $added buffers in $round rounds"
detailed_placement

# ----------------------------------------------------------------------------
# Repair with the built trees
# ----------------------------------------------------------------------------
# The SDC is read again so that the port budgets count from the trees' mean
# clock arrival. Hold is repaired with 10 ps to spare at both corners. The
# timing repair keeps every buffer, since removing one can lengthen a net
# past its slew limit (a tile's output across the die reached 650 ps).

read_top_constraints
estimate_parasitics -placement
report_corners $dir/reports/11_cts_before_repair.rpt
report_clocks $dir/reports/11_cts_clock_before_repair.rpt
report_hierarchy_skew $dir/reports/11_cts_skew_before_repair.rpt

repair_design
repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corners $dir/reports/11_cts_corners.rpt
report_clocks $dir/reports/11_cts_clock.rpt
report_hierarchy_skew $dir/reports/11_cts_skew.rpt
report_placed $dir/reports/11_cts.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $dir/reports/11_cts.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 \
  -format full_clock_expanded                          >> $dir/reports/11_cts.rpt
report_advance $dir/reports/11_advance.rpt 889
report_cells $dir/reports/11_cts_cells.rpt
write_db $dir/11_cts.odb
