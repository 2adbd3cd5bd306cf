# ============================================================================
# eco.tcl : threshold-voltage and buffer-size ECO on the routed top
# ============================================================================
# The last setup and slew misses of the routed top are mended by swapping
# cells between the kit's Vt flavors. A cell's R, L and SL masters share
# their outline and pins, so the routed wires stay as they are. A slew miss
# whose driving buffer is SL already gets a larger buffer in place, and that
# buffer's two nets lose their wires and are routed again (the last step
# below), where the router may redo a few other wires too. Hold is not
# repaired here: new buffers would need routing,
# and an incremental detailed route of this top did not converge in its two
# trials (section 5 of the closure record). Hold is kept with margin before
# routing instead.
#
# Each round times the extracted layout at SS and FF and then:
#   - setup: every data-path cell of the worst path to each endpoint under
#     the setup margin goes one flavor faster (R to L, L to SL), unless its
#     output has less hold slack than the hold guard;
#   - slew: the driver of every pin whose slew is over the margin below the
#     limit goes one flavor faster, with the same guard;
#   - hold: every data-path cell of the worst path to each endpoint under
#     the hold margin goes one flavor slower (SL to L, L to R), unless its
#     output has less setup slack than the setup guard.
# Clock gates, the tile and the SRAMs are never swapped, registers only as
# the capture of a setup miss that the rounds leave (below), and clock
# buffers only in two steps after the rounds:
#   - the 16 tile pin buffers go one flavor faster, at most twice, while the
#     tiles' registers arrive more than 10 ps after the top's at SS, unless
#     that costs setup or adds hold misses;
#   - for each remaining hold miss, the buffer that drives the capturing
#     register's clock goes one flavor faster, where every register on its
#     net keeps 40 ps of setup.

source flow/common/corners.tcl
source flow/common/cell_report.tcl
source flow/dbe_top/advance.tcl

set dir $::env(TOP_DIR)
read_db $dir/13_droute.odb
source flow/dbe_top/corner_views.tcl
source flow/common/place.tcl

set block [ord::get_db_block]

# Margins and guards in ps; the slew margin as a fraction of the limit. The
# setup margin was set where the flow's timing of the ports read 5.3 ps of
# slack at the output register behind m_dose_tready and sign-off -5.3 ps
# (run clean_b), before the cause, the order of reading, was found.
set setup_margin 20.0
set hold_margin  5.0
set slew_limit   320.0
set slew_margin  0.05
set hold_guard   15.0
set setup_guard  40.0
set rounds       4

# ----------------------------------------------------------------------------
# Extracted timing of the routed top
# ----------------------------------------------------------------------------
# The wires do not change, so one extraction serves every round: a swapped
# cell changes only its own delays and pin capacitances. The SPEF comes from
# a session of its own (eco_extract.tcl), since extraction drops the
# router's patches from the database in memory: a database written after it
# broke the minimum-area rule at 22,329 places in the routing check and the
# V1 enclosure rule at 15,331 in the deck's (make signoff at commit 45003e8).

set spef $dir/scratch/14_eco.spef
proc read_parasitics {file} {
  read_spef -corner SS $file
  read_spef -corner FF $file
}
# The parasitics are read before the constraints, whose port budgets count
# from the register nearest the mean clock arrival as they are read, and
# again after them for their port loads. Read the other way round, the pick
# was made on ideal wires, and this stage read +4.3 ps into the output
# register behind m_dose_tready where sign-off read -6.2 ps (run top_m).
set ::clock_tree_built 1
read_parasitics $spef
read_top_constraints
read_parasitics $spef
report_corners $dir/reports/14_eco_before.rpt

# ----------------------------------------------------------------------------
# Flavors
# ----------------------------------------------------------------------------

# Master one flavor faster or slower, or "" where there is none
proc flavor_step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch -exact $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set swapped $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $swapped] eq "NULL"} {
    return ""
  }
  return $swapped
}

# Whether a cell may be swapped: combinational and not on a clock net
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[string match {SDF*} $master] || [string match {DFF*} $master] ||
      [string match {ICG*} $master] || [string match {DLL*} $master] ||
      [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Database instance of a name as the timer prints it. The database keeps
# the brackets of flattened names escaped, the timer prints them bare.
proc db_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# Timer pin of a database instance's pin, or NULL
proc timer_pin {inst mterm} {
  set name [$inst getName]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set pin [sta::find_pin $candidate/$mterm]
    if {$pin ne "NULL" && $pin ne ""} {
      return $pin
    }
  }
  return NULL
}

# Worst slack of an instance's output pins, max or min, or "" if untimed
proc output_slack {inst which} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [timer_pin $inst [[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      error "eco: the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_$which]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Instances on the data part of a path, startpoint excluded
proc path_instances {path} {
  set block [ord::get_db_block]
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [db_inst $name]
    if {$inst eq "NULL"} {
      error "eco: path point [get_full_name $pin] is on no cell of the database"
    }
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

set log [open $dir/reports/14_eco.rpt w]
puts $log "Vt ECO of the routed top: setup margin $setup_margin ps, hold margin $hold_margin ps,"
puts $log "slew above [expr {(1.0 - $slew_margin) * $slew_limit}] ps, hold guard $hold_guard ps, setup guard $setup_guard ps"

set slew_file $dir/scratch/14_eco_slew.rpt
set total 0
for {set round 1} {$round <= $rounds} {incr round} {
  set swaps {}

  # Setup
  # The paths' cells are read before any other query, which may retime and
  # free the paths.
  set cell_sets [lmap path [find_timing_paths -path_delay max -slack_max $setup_margin \
                              -group_path_count 1000 -endpoint_path_count 1] {path_instances $path}]
  foreach cells $cell_sets {
    foreach inst $cells {
      if {![swappable $inst] || [dict exists $swaps [$inst getName]]} {
        continue
      }
      set master [flavor_step [[$inst getMaster] getName] faster]
      set hold [output_slack $inst min]
      if {$master ne "" && $hold ne "" && $hold > $hold_guard} {
        dict set swaps [$inst getName] [list $master setup]
      }
    }
  }

  # Slew: the limit is lowered by the margin for the report only
  set_max_transition [expr {(1.0 - $slew_margin) * $slew_limit}] [current_design]
  report_check_types -max_slew -violators > $slew_file
  set_max_transition $slew_limit [current_design]
  set stream [open $slew_file]
  set lines [split [read $stream] \n]
  close $stream
  foreach line $lines {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "eco: unparsed line of the slew report: $line"
    }
    # The driver is found in the database, whose nets are flat
    set slash [string last / $name]
    set inst [db_inst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: slew report names $name, which is no pin of a cell"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![swappable $inst] || [dict exists $swaps [$inst getName]]} {
        continue
      }
      set master [flavor_step [[$inst getMaster] getName] faster]
      set hold [output_slack $inst min]
      if {$master ne "" && $hold ne "" && $hold > $hold_guard} {
        dict set swaps [$inst getName] [list $master slew]
      }
    }
  }

  # Hold
  set cell_sets [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin \
                              -group_path_count 1000 -endpoint_path_count 1] {path_instances $path}]
  foreach cells $cell_sets {
    foreach inst $cells {
      if {![swappable $inst] || [dict exists $swaps [$inst getName]]} {
        continue
      }
      set master [flavor_step [[$inst getMaster] getName] slower]
      set setup [output_slack $inst max]
      if {$master ne "" && $setup ne "" && $setup > $setup_guard} {
        dict set swaps [$inst getName] [list $master hold]
      }
    }
  }

  if {[dict size $swaps] == 0} {
    puts $log "round $round: nothing to swap"
    break
  }
  dict for {name entry} $swaps {
    lassign $entry master reason
    set inst [$block findInst $name]
    puts $log [format "round %d %-6s %-48s %s -> %s" $round $reason $name [[$inst getMaster] getName] $master]
    replace_cell $name $master
  }
  incr total [dict size $swaps]
  flush $log
}
puts $log "$total swaps on data paths"

# ----------------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------------
# A setup miss whose data path has nothing left to swap can still close at a
# faster capture register: at SS and the slews here, the scan flop's setup
# time falls by 6 to 8 ps from RVT to LVT and by as much again to SLVT
# (Liberty of the kit). Run top_m ended at -6.2 ps in sign-off at the output
# register behind m_dose_tready, on a path of SLVT cells only. So each
# register whose data input is still under the setup margin goes one flavor
# faster, at most twice, where its data input and its outputs keep the hold
# guard. On that run's routed top, this step (63 registers) and the rounds
# took setup at SS, timed in one corner as sign-off times it, from -6.2 to
# +4.9 ps, and hold at FF stayed at +2.9 ps.

for {set step 1} {$step <= 2} {incr step} {
  set ends [lmap path [find_timing_paths -path_delay max -slack_max $setup_margin \
                         -group_path_count 1000 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }]
  set swaps {}
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]] ||
        [dict exists $swaps [$inst getName]]} {
      continue
    }
    set master [flavor_step [[$inst getMaster] getName] faster]
    set input_hold [get_property $pin slack_min]
    set output_hold [output_slack $inst min]
    if {$master ne "" && $input_hold ne "" && $input_hold > $hold_guard &&
        $output_hold ne "" && $output_hold > $hold_guard} {
      dict set swaps [$inst getName] $master
    }
  }
  if {[dict size $swaps] == 0} {
    puts $log "capture registers, step $step: nothing to swap"
    break
  }
  dict for {name master} $swaps {
    set inst [$block findInst $name]
    puts $log [format "capture %-48s %s -> %s" $name [[$inst getMaster] getName] $master]
    replace_cell $name $master
  }
  incr total [dict size $swaps]
  flush $log
}

# ----------------------------------------------------------------------------
# Clock-side swaps
# ----------------------------------------------------------------------------

# Mean clock arrival at SS of the tiles' registers (tile pin and the view's
# insertion) and of the top's registers, from report_hierarchy_skew
proc subtree_means {file} {
  report_hierarchy_skew $file
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set tile ""
  set count 0
  set sum 0.0
  foreach line $lines {
    if {[string match "Skew across the hierarchy at SS*" $line]} {
      break
    }
    if {[regexp {^tile registers\s+\d+\s+[-0-9.]+\s+([-0-9.]+)} $line -> mean]} {
      set tile $mean
    } elseif {[regexp {^(gated|free) registers\s+(\d+)\s+[-0-9.]+\s+([-0-9.]+)} $line -> kind pins mean]} {
      incr count $pins
      set sum [expr {$sum + $pins * $mean}]
    }
  }
  if {$tile eq "" || $count == 0} {
    error "eco: no subtree means at SS in $file"
  }
  return [list $tile [expr {$sum / $count}]]
}

# Endpoints under zero hold, and the worst setup slack
proc hold_misses {} {
  return [llength [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
}
proc worst_setup {} {
  set worst ""
  foreach corner {SS FF} {
    set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Tile pins: the two subtrees are aligned on global-route parasitics and on
# the tile's view. While the routed tiles' registers arrive later than the
# top's by more than tile_lag at SS, for at most two steps, the 16 tile pin
# buffers go one flavor faster, unless that costs setup or adds hold misses.
# One step brought the tiles of run clean_b's top 12.8 ps earlier, its skew
# on the tile views from 87.8 to 73.7 ps, and its scan_out[26] from -12.7 to
# +1.3 ps of setup in the flow's timing.
set tile_lag 10.0
lassign [subtree_means $dir/scratch/14_eco_skew_before.rpt] tile_mean top_mean
puts $log [format "tiles' mean arrival at SS %.1f ps, top registers' %.1f ps" $tile_mean $top_mean]
for {set step 1} {$step <= 2 && $tile_mean - $top_mean > $tile_lag} {incr step} {
  set setup_before [worst_setup]
  set holds_before [hold_misses]
  set swapped {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_tile_pin_\d+_buffer$} [$inst getName]]} {
      set master [flavor_step [[$inst getMaster] getName] faster]
      if {$master ne ""} {
        lappend swapped [$inst getName] [[$inst getMaster] getName]
        replace_cell [$inst getName] $master
      }
    }
  }
  if {[llength $swapped] == 0} {
    break
  }
  set setup_after [worst_setup]
  set holds_after [hold_misses]
  if {$setup_after < $setup_before || $holds_after > $holds_before} {
    foreach {name master} $swapped {
      replace_cell $name $master
    }
    puts $log [format "tile pins, step %d: undone, since setup went from %.1f to %.1f ps and hold misses from %d to %d" \
      $step $setup_before $setup_after $holds_before $holds_after]
    break
  }
  lassign [subtree_means $dir/scratch/14_eco_skew_step$step.rpt] tile_mean top_mean
  puts $log [format "tile pins, step %d: %d buffers one flavor faster; tiles' mean now %.1f ps; setup %.1f to %.1f ps, hold misses %d to %d" \
    $step [expr {[llength $swapped] / 2}] $tile_mean $setup_before $setup_after $holds_before $holds_after]
  incr total [expr {[llength $swapped] / 2}]
}

# Hold misses that slower data cells could not mend: the buffer that drives
# the capturing register's clock goes one flavor faster, once, where every
# register on its net keeps clock_setup_guard of setup. The buffer moves
# its registers' clock earlier by about 1.7 ps at FF and 3.5 ps at SS.
set clock_setup_guard 40.0
set drivers {}
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $end]
  set clock [[$iterm getInst] findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  foreach candidate [[$clock getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      dict set drivers [[$candidate getInst] getName] [$clock getNet]
    }
  }
}
dict for {name net} $drivers {
  set inst [$block findInst $name]
  set master [flavor_step [[$inst getMaster] getName] faster]
  if {$master eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set worst ""
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    foreach pin_name {D SI} {
      set pin [timer_pin [$sink getInst] $pin_name]
      if {$pin ne "NULL"} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
    }
  }
  if {$worst ne "" && $worst > $clock_setup_guard} {
    puts $log [format "clock  %-48s %s -> %s (setup of its registers %.1f ps)" $name [[$inst getMaster] getName] $master $worst]
    replace_cell $name $master
    incr total
  }
}
puts $log "$total swaps"

# ----------------------------------------------------------------------------
# Slew misses that the flavors leave
# ----------------------------------------------------------------------------
# A pin still over the slew margin whose driving buffer is SL already can
# gain only from a stronger buffer. Run clean_j's routed top had one such pin:
# place8094/A at 321.8 ps at SS, at the end of 186 um of wire (48.9 fF) from
# a BUFx3 in SL, where global route's repair had left it under 224 ps. The
# driver takes the smallest larger buffer of its flavor whose slew at every
# pin of its net comes under size_margin below the limit, timed on the
# present parasitics; the wider margin leaves room for the new route of the
# net, which may come out longer. The buffer keeps its row and its right edge,
# or else its left edge, where the wider outline stays clear of every other
# cell and inside the row. Its two nets then lose their wires and are routed
# again by detailed_route on the guides that global route left. The router
# may redo other wires as well: on run clean_j's top it changed 27 more nets,
# one signal net and 26 clock nets of the non-default rule, whose tapers it
# dropped.
set size_margin 0.15
set buffer_order {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

# Worst slew over the load pins of a database net, in ps
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [timer_pin [$iterm getInst] [[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      continue
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [expr {[get_property $pin $property] * 1.0}]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Whether a box in a row overlaps any other cell, or leaves the row
proc row_free {block inst x_min x_max y_min} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y_min} {
      if {$x_min < [$box xMin] || $x_max > [$box xMax]} {
        return 0
      }
      break
    }
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_min + [[$inst getMaster] getHeight] && [$box yMax] > $y_min} {
      return 0
    }
  }
  return 1
}

set_max_transition [expr {(1.0 - $slew_margin) * $slew_limit}] [current_design]
report_check_types -max_slew -violators > $slew_file
set_max_transition $slew_limit [current_design]
set stream [open $slew_file]
set lines [split [read $stream] \n]
close $stream
set resized {}
foreach line $lines {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    error "eco: unparsed line of the slew report: $line"
  }
  set slash [string last / $name]
  set inst [db_inst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: slew report names $name, which is no pin of a cell"
  }
  set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [lsearch -exact $resized [$driver getName]] >= 0 || ![swappable $driver]} {
    continue
  }
  set old [[$driver getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $old -> size vt] || [flavor_step $old faster] ne ""} {
    continue
  }
  set box [$driver getBBox]
  set target [expr {(1.0 - $size_margin) * $slew_limit}]
  set chosen ""
  foreach larger [lrange $buffer_order [expr {[lsearch -exact $buffer_order $size] + 1}] end] {
    set master [[ord::get_db] findMaster ${larger}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      continue
    }
    set width [$master getWidth]
    set place ""
    foreach x [list [expr {[$box xMax] - $width}] [$box xMin]] {
      if {[row_free $block $driver $x [expr {$x + $width}] [$box yMin]]} {
        set place $x
        break
      }
    }
    if {$place eq ""} {
      continue
    }
    replace_cell [$driver getName] [$master getName]
    set slew [net_load_slew $net]
    set hold [output_slack $driver min]
    if {$slew <= $target && $hold ne "" && $hold > $hold_guard} {
      set chosen [list [$master getName] $place $slew]
      break
    }
    replace_cell [$driver getName] $old
  }
  if {$chosen eq ""} {
    puts $log "size   [$driver getName]: no larger buffer fits and meets [format %.1f $target] ps"
    continue
  }
  lassign $chosen master place slew
  $driver setLocation $place [$box yMin]
  puts $log [format "size   %-48s %s -> %s at x %.3f um, slew at its loads %.1f ps" [$driver getName] $old $master \
    [expr {$place / double([$block getDbUnitsPerMicron])}] $slew]
  lappend resized [$driver getName]
  incr total
}
close $log

if {[llength $resized] > 0} {
  check_placement -verbose
  set rerouted {}
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $rerouted $net] < 0} {
        if {[llength [$net getGuides]] == 0} {
          error "eco: net [$net getName] has no route guides to route it again"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        lappend rerouted $net
      }
    }
  }
  puts "eco: [llength $resized] buffers resized, [llength $rerouted] nets routed again"
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route \
    -output_drc $dir/reports/14_eco_droute_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
}

# The database is checked for any unrouted net.
if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO"
}

report_corners $dir/reports/14_eco_after.rpt
set report $dir/reports/14_eco_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
write_db $dir/14_eco.odb
