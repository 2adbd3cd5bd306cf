# ============================================================================
# timing_model.tcl : a block's Liberty view, valid up to a limit on input slew
# ============================================================================
# write_timing_model gives each input a scalar setup and hold time, taken at
# the input transition of the constraints that are loaded. The level above
# then charges no cost for a slow edge at the pin, although the block's first
# cells are slower behind it: run clean_c's flat timing read 68 ps less setup
# slack into two tiles than the top's timing on the tiles' views did, on
# pins driven at 217 and 285 ps.
#
# So the view is written twice in the same session: once at an ideal input
# transition, and once with the data inputs at the limit. The setup checks
# come from the second run, where the block's inputs are slowest, and every
# other group from the first, where the hold checks are tightest. Each data
# input also carries the limit as its max_transition, so the level above is
# held to the edge that the checks were taken at.

# Write library $library of cell $cell to $file, with the setup checks of
# the data inputs taken at $transition ps.
proc write_bounded_model {library cell file transition} {
  set inputs [all_inputs -no_clocks]
  if {[llength $inputs] == 0} {
    error "write_bounded_model: $cell has no data inputs"
  }
  set names {}
  foreach port $inputs {
    lappend names [get_full_name $port]
  }

  write_timing_model -library_name $library -cell_name $cell $file.ideal
  set_input_transition $transition $inputs
  write_timing_model -library_name $library -cell_name $cell $file.slow
  set_input_transition 0 $inputs

  merge_bounded_model $file.ideal $file.slow $file $names $transition
  file delete $file.ideal $file.slow
}

# Merge the two runs line by line. They hold the same groups in the same
# order and differ only in their numbers; anything else is an error.
proc merge_bounded_model {ideal slow file data_inputs transition} {
  set lines(ideal) [split [read_text $ideal] "\n"]
  set lines(slow)  [split [read_text $slow] "\n"]
  if {[llength $lines(ideal)] != [llength $lines(slow)]} {
    error "merge_bounded_model: $ideal and $slow differ in length"
  }
  set number {-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?}

  set out {}
  set pin ""
  set block_ideal {}
  set block_slow {}
  set depth 0
  set setups 0
  set limits 0
  foreach a $lines(ideal) b $lines(slow) {
    regsub -all -- $number $a "#" shape_a
    regsub -all -- $number $b "#" shape_b
    if {$shape_a ne $shape_b} {
      error "merge_bounded_model: the runs differ beyond their numbers at '$a'"
    }

    # Inside a timing group: collect both versions until it closes
    if {$depth > 0} {
      lappend block_ideal $a
      lappend block_slow $b
      incr depth [regexp -all {\{} $a]
      incr depth -[regexp -all {\}} $a]
      if {$depth == 0} {
        if {[regexp {timing_type : setup_(rising|falling);} [join $block_ideal "\n"]]} {
          lappend out {*}$block_slow
          incr setups
        } else {
          lappend out {*}$block_ideal
        }
        set block_ideal {}
        set block_slow {}
      }
      continue
    }
    if {[regexp {^\s*timing\(\)\s*\{\s*$} $a]} {
      set block_ideal [list $a]
      set block_slow [list $b]
      set depth 1
      continue
    }

    if {[regexp {^\s*comment\s*:} $a]} {
      lappend out "  comment : \"setup checks at $transition ps input transition, hold checks at an ideal one\";"
      continue
    }
    lappend out $a
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $a -> name]} {
      set pin $name
    } elseif {[regexp {^\s*bus\(} $a]} {
      set pin ""
    } elseif {[regexp {^(\s*)direction : input;} $a -> indent] && $pin ne ""
              && [lsearch -exact $data_inputs $pin] >= 0} {
      lappend out "${indent}max_transition : [format %.4f $transition];"
      incr limits
    }
  }
  if {$depth != 0} {
    error "merge_bounded_model: $ideal ends inside a group"
  }
  if {$limits != [llength $data_inputs]} {
    error "merge_bounded_model: [llength $data_inputs] data inputs, but $limits limits written"
  }
  if {$setups == 0} {
    error "merge_bounded_model: $ideal has no setup checks"
  }

  set channel [open $file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "merge_bounded_model: $file, $setups setup groups at $transition ps, $limits inputs limited"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# The top's slew limit, from its functional constraints, in ps
proc top_slew_limit {} {
  set sdc constraints/dbe_top_func.sdc
  if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read_text $sdc] -> limit]} {
    error "top_slew_limit: $sdc sets no max_transition on the design"
  }
  return $limit
}
