# ============================================================================
# timing_model.tcl : a block's Liberty view with checks by input transition
# ============================================================================
# write_timing_model gives each input a scalar setup and hold time, taken at
# the input transition of the constraints that are loaded. The level above
# then charges no cost for a slow edge at the pin, although the block's first
# cells are slower behind it: run clean_c's flat timing read 68 ps less setup
# slack into two tiles than the top's timing on the tiles' views did, on
# pins driven at 217 and 285 ps. Taken at the slew limit instead, every
# check would be up to 61 ps pessimistic for a pin driven fast (run top_l).
#
# So the model is written once for each of a few input transitions, from
# ideal to the limit, in the same session. The runs are merged into one
# view whose setup and hold checks are tables over the constrained pin's
# transition; every other group is the ideal run's. Each data input carries
# the limit as its max_transition, the end of the tables.

# Input transitions in ps at which the checks are taken, as fractions of
# the limit
set ::model_transition_steps {0.0 0.125 0.25 0.5 1.0}

# Write library $library of cell $cell to $file, with the checks of the
# data inputs tabled up to $limit ps of input transition.
proc write_bounded_model {library cell file limit} {
  set inputs [all_inputs -no_clocks]
  if {[llength $inputs] == 0} {
    error "write_bounded_model: $cell has no data inputs"
  }
  set names {}
  foreach port $inputs {
    lappend names [get_full_name $port]
  }

  set transitions {}
  set runs {}
  foreach step $::model_transition_steps {
    set transition [format %.1f [expr {$step * $limit}]]
    set_input_transition $transition $inputs
    set run $file.[llength $runs]
    write_timing_model -library_name $library -cell_name $cell $run
    lappend transitions $transition
    lappend runs $run
  }
  set_input_transition 0 $inputs

  merge_bounded_model $runs $transitions $file $names
  file delete {*}$runs
}

# Merge the runs, the first at an ideal transition, line by line. They hold
# the same groups in the same order and differ only in their numbers;
# anything else is an error.
proc merge_bounded_model {runs transitions file data_inputs} {
  if {[llength $runs] != [llength $transitions] || [llength $runs] < 2} {
    error "merge_bounded_model: [llength $runs] runs for [llength $transitions] transitions"
  }
  if {[lindex $transitions 0] != 0} {
    error "merge_bounded_model: the first run is not at an ideal transition"
  }
  set texts {}
  foreach run $runs {
    lappend texts [split [read_text $run] "\n"]
  }
  set count [llength [lindex $texts 0]]
  foreach text $texts run $runs {
    if {[llength $text] != $count} {
      error "merge_bounded_model: [lindex $runs 0] and $run differ in length"
    }
  }
  set number {-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?}
  set limit [lindex $transitions end]
  set template "input_transition_[llength $transitions]"

  set out {}
  set pin ""
  set type ""
  set tables 0
  set limits 0
  set constraint 0
  for {set i 0} {$i < $count} {incr i} {
    set lines {}
    foreach text $texts {
      lappend lines [lindex $text $i]
    }
    set line [lindex $lines 0]
    regsub -all -- $number $line "#" shape
    foreach other [lrange $lines 1 end] run [lrange $runs 1 end] {
      regsub -all -- $number $other "#" other_shape
      if {$other_shape ne $shape} {
        error "merge_bounded_model: $run differs beyond its numbers at '$line'"
      }
    }

    if {[regexp {^\s*comment\s*:} $line]} {
      lappend out "  comment : \"setup and hold checks tabled over the input transition, 0 to $limit ps\";"
      continue
    }
    # The template goes ahead of the library's first group, after its units,
    # which scale the template's index as it is read
    if {![info exists template_written] && [regexp {^\s*(lu_table_template|type|cell)\s*\(} $line]} {
      lappend out "  lu_table_template($template) \{"
      lappend out "    variable_1 : constrained_pin_transition;"
      lappend out "    index_1(\"[join $transitions {, }]\");"
      lappend out "  \}"
      set template_written 1
    }

    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line]} {
      set type check
    } elseif {[regexp {timing_type :} $line]} {
      set type other
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    }

    # A check's scalar value becomes a table over the runs
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$} $line -> indent edge]} {
      if {$type ne "check"} {
        error "merge_bounded_model: a constraint outside a setup or hold group at pin $pin"
      }
      lappend out "$indent${edge}_constraint($template) \{"
      set constraint 1
      continue
    }
    if {$constraint} {
      set values {}
      foreach other $lines {
        if {![regexp {^(\s*)values\("([^",]+)"\);\s*$} $other -> indent value]} {
          error "merge_bounded_model: a scalar check at pin $pin has no single value: '$other'"
        }
        lappend values [string trim $value]
      }
      lappend out "${indent}values(\"[join $values {, }]\");"
      set constraint 0
      incr tables
      continue
    }

    lappend out $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ne ""
        && [lsearch -exact $data_inputs $pin] >= 0} {
      lappend out "${indent}max_transition : [format %.4f $limit];"
      incr limits
    }
  }
  if {![info exists template_written]} {
    error "merge_bounded_model: [lindex $runs 0] has no group to put the table template before"
  }
  if {$limits != [llength $data_inputs]} {
    error "merge_bounded_model: [llength $data_inputs] data inputs, but $limits limits written"
  }
  if {$tables == 0} {
    error "merge_bounded_model: [lindex $runs 0] has no setup or hold checks"
  }

  set channel [open $file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "merge_bounded_model: $file, $tables checks tabled at [join $transitions {, }] ps, $limits inputs limited"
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
