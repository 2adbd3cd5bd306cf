# ============================================================================
# tile_guard.tcl : setup guard at the tile clock pins, for the flow's timing
# ============================================================================
# The tile's views time a path into a tile's input against the tile's
# internal capture clock taken at one value (208.7 ps at SS), which the
# constraints' early derate does not reach, while flat timing takes that
# clock 5% early. On run clean_c's routed top the views, with their checks
# tabled over the input transition, read the two worst tile inputs 13.4 and
# 11.9 ps better than flat timing did (-22.7 against -36.1 ps at tile 2's
# scan_in[4], -20.0 against -31.9 ps at tile 14's cfg_base_space[1]). The
# flow therefore times every check at a tile's clock pin with this much more
# setup uncertainty than the constraints give the clock. Sign-off reads the
# constraints as they are; the flat timing check judges the paths.

set ::tile_setup_guard 14.0

proc guard_tile_setup {} {
  set sdc constraints/dbe_top_func.sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks \{clk } $text -> base]} {
    error "guard_tile_setup: $sdc gives clk no setup uncertainty"
  }
  set pins [get_pins -of_objects [get_cells -filter "ref_name == dbe_tile" *] -filter "name == clk"]
  if {[llength $pins] != 16} {
    error "guard_tile_setup: [llength $pins] tile clock pins, not 16"
  }
  set_clock_uncertainty -setup [expr {$base + $::tile_setup_guard}] $pins
}
