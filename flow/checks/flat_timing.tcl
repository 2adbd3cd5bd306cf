# ============================================================================
# flat_timing.tcl : flat timing of the engine across the hierarchy
# ============================================================================
# Run by flat_timing.py in OpenSTA, one corner a session. The environment
# names the corner and every input: CORNER, TILE_NETLIST, TOP_NETLIST,
# TILE_SPEF, TOP_SPEF, SDC and REPORT. Results are printed on lines that
# begin with "flat:".

set corner $::env(CORNER)
set report $::env(REPORT)

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, which the constraints derate by 10%.

suppress_msg 1212
foreach lib [lsort [glob build/kit/asap7/lib/$corner/*.lib]] {
  read_liberty $lib
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dbe_top

set tiles {}
for {set k 0} {$k < 16} {incr k} {
  lappend tiles "gen_tile\[$k\].u_tile"
}
puts "flat: tiles [llength [get_cells -quiet -filter "ref_name == dbe_tile" *]]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The tile's SPEF is read once for each instance. Before any SPEF is read
# every driver is unannotated, which gives the count of drivers that each
# instance must have annotated afterwards.

# Unannotated and partly annotated drivers of the top and of each tile
proc annotation_counts {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set counts [dict create]
  foreach level [concat top $::tiles] {
    dict set counts "$level unannotated" 0
    dict set counts "$level partial" 0
  }
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      set level top
      if {[regexp {^gen_tile\\?\[(\d+)\\?\]\.u_tile/} $name -> k]} {
        set level "gen_tile\[$k\].u_tile"
      }
      dict incr counts "$level $section"
    }
  }
  return $counts
}

set drivers [annotation_counts]

read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  if {[catch {read_spef -path $tile $::env(TILE_SPEF)} message]} {
    puts "flat: spef $tile not read: $message"
  }
}

set annotated [annotation_counts]
foreach level [concat top $tiles] {
  puts "flat: annotation $level drivers [dict get $drivers "$level unannotated"]\
    unannotated [dict get $annotated "$level unannotated"] partial [dict get $annotated "$level partial"]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The clock tree is built, so the SDC's port budgets count from the mean
# clock arrival of the registers (at_mean_arrival), which then propagates
# every clock itself. Flat, that mean counts the tiles' registers too, which
# the tile's abstract view hides from the sign-off.

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts [format "flat: mean arrival clk %.1f" [mean_clock_arrival clk]]

# ----------------------------------------------------------------------------
# Worst slack of the whole design
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "Flat timing of dbe_top at $corner"
close $out

foreach delay {max min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts "flat: worst $delay none"
    continue
  }
  puts [format "flat: worst %s %.1f %s" $delay [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay $delay -group_path_count 5 -digits 1 -fields {slew cap fanout} >> $report
}

# ----------------------------------------------------------------------------
# Stall and exposure-enable paths
# ----------------------------------------------------------------------------
# The registered sources of the advance, to every endpoint that they reach.
# Endpoints are grouped by the tile that holds them, the rest of the top's
# own, and output ports are left to the top's port budgets.

set sources {}
foreach name {u_stream_in.step_q u_stream_in.take_q u_stream_in.in_valid u_stream_in.expose_q u_output.room_q} {
  set cells [get_cells -quiet -filter "ref_name =~ SDF*" "$name\$*"]
  if {[llength $cells] != 1} {
    puts "flat: stall source $name matches [llength $cells] flops"
    continue
  }
  puts "flat: stall source $name [get_full_name $cells]"
  lappend sources $cells
}

if {[llength $sources] > 0} {
  set rows [dict create]
  set paths [find_timing_paths -from $sources -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![regexp {^(.*?)/} $endpoint -> level]} {
      continue
    }
    if {[lsearch -exact $tiles $level] < 0} {
      set level top
    }
    set slack [get_property $path slack]
    dict incr rows "$level count"
    if {![dict exists $rows "$level slack"] || $slack < [dict get $rows "$level slack"]} {
      dict set rows "$level slack" $slack
      dict set rows "$level endpoint" $endpoint
    }
  }
  foreach level [concat top $tiles] {
    if {![dict exists $rows "$level count"]} {
      puts "flat: stall $level endpoints 0"
      continue
    }
    puts [format "flat: stall %s endpoints %d slack %.1f %s" $level [dict get $rows "$level count"] \
      [dict get $rows "$level slack"] [dict get $rows "$level endpoint"]]
  }
  report_checks -from $sources -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout} >> $report
}

# ----------------------------------------------------------------------------
# Clock arrival spread
# ----------------------------------------------------------------------------
# Latest arrival of the rising edge of clk at every flop's clock pin, the
# tiles' registers and those behind clock gates included.

set earliest {}
set latest {}
set count 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  incr count
}
if {$count > 0} {
  puts [format "flat: skew %.1f registers %d earliest %.1f %s latest %.1f %s" \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}] $count \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
} else {
  puts "flat: skew registers 0"
}

puts "flat: done"
