# ============================================================================
# tile_guard.tcl : guards at the tile clock pins and the inputs, for the flow
# ============================================================================
# The tile's views time a path into a tile's input against the tile's
# internal capture clock taken at one value (208.7 ps at SS, 131.1 ps at FF
# at the latest), which the constraints' derates do not reach, while flat
# timing takes that clock 5% early for setup and 5% late for hold. On run
# clean_c's routed top the views, with their checks tabled over the input
# transition, read the two worst tile inputs 13.4 and 11.9 ps better for
# setup than flat timing did (-22.7 against -36.1 ps at tile 2's
# scan_in[4], -20.0 against -31.9 ps at tile 14's cfg_base_space[1]), where
# 5% of the SS insertion is 10.4 ps. For hold, 5% of the FF insertion is
# 6.6 ps; the internal data path's early derate and the port reference come
# on top. On the routed tops of two builds of the same scripts, flat timing
# read the worst hold path, a scan_in port into tile 6's scan_in pins, 13.5
# ps (run clean_d: +0.9 ps against the flow's +14.4 ps without the guard)
# and 18 ps (trial top_n, 6.8 ps of it from the flat check's port
# reference) worse than the flow did, so the hold guard is 18 ps; the 8.5
# ps that it was (the setup ratio applied to the FF insertion) left those
# paths at +0.9 and -3.8 ps. The flow therefore times every
# check at a tile's clock pin with this much more uncertainty than the
# constraints give the clock. Sign-off reads the constraints as they are;
# the flat timing check judges the paths.

set ::tile_setup_guard 14.0
set ::tile_hold_guard  18.0

# The functional constraints, whose lines both guards take their values from
set ::guard_sdc constraints/dbe_top_func.sdc

proc guard_sdc_text {} {
  set channel [open $::guard_sdc]
  set text [read $channel]
  close $channel
  return $text
}

proc guard_tile_pins {} {
  set sdc $::guard_sdc
  set text [guard_sdc_text]
  foreach check {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$check +(\[0-9.\]+) +\\\[get_clocks \\\{clk " $text -> base($check)]} {
      error "guard_tile_pins: $sdc gives clk no $check uncertainty"
    }
  }
  set pins [get_pins -of_objects [get_cells -filter "ref_name == dbe_tile" *] -filter "name == clk"]
  if {[llength $pins] != 16} {
    error "guard_tile_pins: [llength $pins] tile clock pins, not 16"
  }
  set_clock_uncertainty -setup [expr {$base(setup) + $::tile_setup_guard}] $pins
  set_clock_uncertainty -hold  [expr {$base(hold) + $::tile_hold_guard}] $pins
}

# Hold guard at the inputs on clk, for the flow
# The constraints' input budgets count from the register nearest the mean
# clock arrival (at_mean_arrival). Sign-off and the flow pick it among the
# top's own registers and the tile pins; flat timing picks it among every
# register, the tiles' own included, and its pick arrived 1.5 ps (run
# clean_d), 6.5 ps (trial top_o) and 6.8 ps (trial top_n) earlier at FF.
# In trial top_o that took the hold of scan_in[84] into a window register's
# SI from +6.0 ps in the flow to -0.5 ps flat. The flow therefore times the
# inputs on clk with their minimum input delay this much below the
# constraints' own, so that hold repair and the ECO leave room for the
# earlier reference. Setup is left as the constraints give it.
set ::port_hold_guard 10.0

# The inputs and their minimum delays come from the constraints' own
# set_input_delay lines on clk (those that count from $core), evaluated
# after read_sdc, so a change to either there reaches the guard. Every
# set_input_delay line with -min must be such a line or one on ring_clk
# (counting from $ring); a line written any other way stops the flow rather
# than leave its inputs unguarded.
proc guard_input_ports {} {
  set sdc $::guard_sdc
  set text [guard_sdc_text]
  if {![info exists ::core]} {
    error "guard_input_ports: the constraints set no core"
  }
  set pattern {^\s*set_input_delay\s+\{\*\}\$core\s+-min\s+(\S+)\s+(.+?)\s*$}
  set ring_pattern {^\s*set_input_delay\s+\{\*\}\$ring\s+-min\s}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_input_delay\M.*\s-min\M} $line]
        && ![regexp $pattern $line] && ![regexp $ring_pattern $line]} {
      error "guard_input_ports: '[string trim $line]' in $sdc sets a minimum input delay that the guard does not read"
    }
  }
  set count 0
  foreach {line value target} [regexp -all -inline -line $pattern $text] {
    if {![string is double -strict $value]} {
      error "guard_input_ports: '$line' has a minimum delay that is not a number"
    }
    set ports [uplevel #0 [list subst $target]]
    if {[llength $ports] == 0} {
      error "guard_input_ports: '$line' names no port"
    }
    set_input_delay {*}$::core -min [expr {$value - $::port_hold_guard}] $ports
    incr count [llength $ports]
  }
  if {$count == 0} {
    error "guard_input_ports: $sdc sets no minimum input delay on clk"
  }
  puts "guard_input_ports: $count inputs on clk timed $::port_hold_guard ps below their minimum input delay"
}
