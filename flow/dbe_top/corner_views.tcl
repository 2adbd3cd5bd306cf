# ============================================================================
# corner_views.tcl : tile and SRAM views at SS and FF
# ============================================================================

# Tile views of each corner, for sessions that load both corners through
# corners.tcl. The SRAM has a typical view only, read for both.
foreach corner {SS FF} {
  read_liberty -corner $corner $::env(TILE_VIEWS)/dbe_tile_[string tolower $corner].lib
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
}

# Constraints as the flow times them
# With setup and hold guards at the tile clock pins and a hold guard at the
# inputs on clk (tile_guard.tcl).
source flow/dbe_top/tile_guard.tcl
# scan_en is left free, so that repair sees the shift paths for hold. Its
# own fan-out is a shift-mode matter, which the sign-off modes time by case
# analysis. The placement's bound on the advance to the tile pins is not
# set once the tree is built: the tile view's own check at ctl_advance then
# counts from the tile pin's real clock, and the advance report gives the
# arrival against the tile's budget.
proc read_top_constraints {} {
  read_sdc constraints/dbe_top_func.sdc
  guard_tile_pins
  guard_input_ports
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Setup and hold of the ring chain's scan input at each corner
# The constraints find the chain's ports on the stitched design
# (ring_scan_in) and time them on ring_clk. Its path into the first
# register's SI is reported with the stages' hold figures; a path that is not
# timed stops the flow.
proc report_ring_scan {file} {
  if {![info exists ::ring_scan_in] || [llength $::ring_scan_in] != 1} {
    error "report_ring_scan: the constraints find no single ring chain scan input"
  }
  set out [open $file w]
  close $out
  foreach scene {SS FF} {
    foreach delay {max min} {
      if {[llength [find_timing_paths -from $::ring_scan_in -path_delay $delay -scenes $scene]] == 0} {
        error "report_ring_scan: no $delay path from [get_full_name $::ring_scan_in] at $scene"
      }
      report_checks -from $::ring_scan_in -path_delay $delay -scenes $scene -digits 1 \
        -fields {slew cap fanout} -format full_clock_expanded >> $file
    }
  }
}

# Clock latency and skew at each corner, the tiles' insertion included
proc report_clocks {file} {
  set out [open $file w]
  close $out
  foreach {scene check} {SS setup FF hold} {
    report_clock_latency -scenes $scene                            >> $file
    report_clock_latency -scenes $scene -include_internal_latency  >> $file
    report_clock_skew -$check -scenes $scene                       >> $file
    report_clock_skew -$check -scenes $scene -include_internal_latency >> $file
  }
}

# Root of a clock net, through buffers: the port's name or "gate"
proc clock_source_net {name} {
  set net [[ord::get_db_block] findNet $name]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return gate
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Clock gate that drives a clock net through buffers, or ""
proc clock_gate_of {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Insertion delay of the tile's clock pin in one corner's view
proc view_insertion {file type} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern $type
  append pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  if {![regexp $pattern $text -> value]} {
    error "$file has no $type clock tree path"
  }
  return $value
}

# Flat clock arrival of clk at each corner, by branch
# Tile registers count from the arrival at the tile's pin plus the view's
# insertion delay (its latest at SS, its earliest at FF). Arrivals are the
# timer's, with the derates of the constraints.
proc report_hierarchy_skew {file} {
  set groups(tile) [get_pins -of_objects [get_cells -filter "ref_name == dbe_tile" *] -filter "name == clk"]
  set groups(sram) [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] -filter "name == clk"]
  set groups(gated) {}
  set groups(free) {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set source [clock_source_net [[[sta::sta_to_db_pin $pin] getNet] getName]]
    if {$source eq "gate"} {
      lappend groups(gated) $pin
    } elseif {$source eq "clk"} {
      lappend groups(free) $pin
    }
  }
  set out [open $file w]
  # The latest arrival over both corners is the slow one's, and the earliest
  # the fast one's.
  report_checks -path_delay min_max > /dev/null
  foreach {corner type property} {SS max arrival_max_rise FF min arrival_min_rise} {
    set insertion [view_insertion $::env(TILE_VIEWS)/dbe_tile_[string tolower $corner].lib $type]
    puts $out "Clock arrival of clk at $corner, tile insertion $insertion ps from the view"
    puts $out [format "%-16s %6s %9s %9s %9s" branch pins "min ps" "mean ps" "max ps"]
    set low 1e9
    set high -1e9
    foreach group {tile gated free sram} {
      set offset [expr {$group eq "tile" ? $insertion : 0.0}]
      set values {}
      foreach pin $groups($group) {
        lappend values [expr {[get_property $pin $property] + $offset}]
      }
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      set min [tcl::mathfunc::min {*}$values]
      set max [tcl::mathfunc::max {*}$values]
      set low [expr {min($low, $min)}]
      set high [expr {max($high, $max)}]
      set label [dict get {tile "tile registers" gated "gated registers" free "free registers" sram "SRAMs"} $group]
      puts $out [format "%-16s %6d %9.1f %9.1f %9.1f" $label [llength $values] $min [expr {$sum / [llength $values]}] $max]
    }
    puts $out [format "Skew across the hierarchy at %s: %.1f ps" $corner [expr {$high - $low}]]
    puts $out ""
  }
  close $out
}
