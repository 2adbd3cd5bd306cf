# ============================================================================
# eco.tcl : hold and slew repair on the routed top
# ============================================================================

source flow/common/corners.tcl
source flow/dbe_top/advance.tcl

set dir $::env(TOP_DIR)
read_db $dir/13_droute.odb
source flow/dbe_top/corner_views.tcl
set_dont_use $dont_use_cells
source flow/common/place.tcl
source flow/dbe_top/regions.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing of the routed top
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $dir/scratch/13_droute.spef
file mkdir [file dirname $spef]
write_spef $spef
proc read_parasitics {file} {
  read_spef -corner SS $file
  read_spef -corner FF $file
}
set ::clock_tree_built 1
read_top_constraints
read_parasitics $spef
report_corners $dir/reports/14_eco_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every placed cell is locked, so that legalizing moves only the cells that
# the repair adds or resizes. Their nets lose their wires and are routed
# again, incrementally.

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The incremental global route needs the layers and adjustment of the
# global route stage, or it gives the new nets guides on every layer.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -hold -hold_margin 5 -skip_buffer_removal

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
legalize -max_displacement {150 150}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[llength $changed] cells added or resized, [dict size $nets] nets rerouted"
global_route -end_incremental

detailed_route \
  -output_drc $dir/reports/14_eco_drc.rpt \
  -verbose 1

if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO"
}
write_db $dir/14_eco.odb
