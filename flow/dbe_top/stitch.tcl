# ============================================================================
# stitch.tcl : scan chains of the top, stitched by location
# ============================================================================

source flow/common/kit.tcl
source flow/common/cell_report.tcl
source flow/common/stitch.tcl
source flow/dbe_top/regions.tcl

set dir $::env(TOP_DIR)
read_db $dir/9_dplace.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through the clock gates
proc clock_source {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

# ----------------------------------------------------------------------------
# Flops by domain, along a serpentine
# ----------------------------------------------------------------------------
# Vertical strips of 10 um, walked from west to east and alternately north
# and south, so that each core chain covers one stretch of the spine and the
# channels beside it, over the scan pin that it ends at.

set strip_width 10.0
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
foreach domain {clk ring_clk} {
  set keyed($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists keyed($domain)]} {
    error "[$inst getName] is clocked from $domain"
  }
  lassign [instance_centre $inst] x y
  set strip [expr {int(($x - $core_left) / $strip_width)}]
  lappend keyed($domain) [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
}

# Synchronizers
# Each first stage is moved to just ahead of its second stage, so that it
# shifts into that stage alone and no chain ends on it.
proc serpentine {entries} {
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {
    set inst [lindex $entry 2]
    if {![string match *sync*.stage_1* [$inst getName]]} {
      lappend ordered $inst
    }
  }
  foreach entry $entries {
    set inst [lindex $entry 2]
    set name [$inst getName]
    if {![string match *sync*.stage_1* $name]} {
      continue
    }
    set partner_name [string map {.stage_1 .data_out} $name]
    set position -1
    for {set k 0} {$k < [llength $ordered]} {incr k} {
      if {[[lindex $ordered $k] getName] eq $partner_name} {
        set position $k
        break
      }
    }
    if {$position < 0} {
      error "second stage of $name not found in its domain"
    }
    set ordered [linsert $ordered $position $inst]
  }
  return $ordered
}

foreach domain {clk ring_clk} {
  set ordered($domain) [serpentine $keyed($domain)]
}

# ----------------------------------------------------------------------------
# Chain membership
# ----------------------------------------------------------------------------
# The top owns the last eight scan ports. ring_clk's flops form one chain of
# their own, on the port nearest their centre. The core flops are cut into
# equal runs for the other seven, in port order from west to east. A cut
# that would end a run on a first stage moves one flop earlier.

set top_chains 8
set first_port [expr {[llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]] - $top_chains}]

set ports {}
for {set i 0} {$i < $top_chains} {incr i} {
  set index [expr {$first_port + $i}]
  set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  lappend ports [list $index [expr {double([$box xMin]) / $dbu}]]
}
set ports [lsort -real -index 1 $ports]

set ring_x 0.0
foreach inst $ordered(ring_clk) {
  set ring_x [expr {$ring_x + [lindex [instance_centre $inst] 0]}]
}
set ring_x [expr {$ring_x / [llength $ordered(ring_clk)]}]
set nearest 0
for {set k 1} {$k < [llength $ports]} {incr k} {
  if {abs([lindex $ports $k 1] - $ring_x) < abs([lindex $ports $nearest 1] - $ring_x)} {
    set nearest $k
  }
}
set ring_port [lindex $ports $nearest 0]
set core_ports [lmap entry [lreplace $ports $nearest $nearest] {lindex $entry 0}]

set chains [list [list $ring_port ring_clk $ordered(ring_clk)]]
set count [llength $ordered(clk)]
set runs [llength $core_ports]
set first 0
for {set k 0} {$k < $runs} {incr k} {
  set last [expr {($k + 1) * $count / $runs - 1}]
  if {$k < $runs - 1 && [string match *sync*.stage_1* [[lindex $ordered(clk) $last] getName]]} {
    incr last -1
  }
  lappend chains [list [lindex $core_ports $k] clk [lrange $ordered(clk) $first $last]]
  set first [expr {$last + 1}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only QN, so every flop inverts the shifted bit. A chain of odd
# length ends in an inverter at its scan_out and one of even length in a
# buffer, so that scan_out repeats scan_in exactly N shift cycles later. The
# RTL's tie on each of the top's scan_out ports is removed.

set report [open $dir/reports/10_scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s %10s %-10s" port clock flops "wire um" scan_out]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index domain members
  set length [llength $members]
  if {$length > 400} {
    error "chain $index has $length flops"
  }
  if {[string match *sync*.stage_1* [[lindex $members end] getName]]} {
    error "chain $index ends on [[lindex $members end] getName]"
  }

  lassign [stitch_chain $index $members] wire driver

  puts $report [format "%-6d %-9s %6d %10.1f %-10s" $index $domain $length $wire [regsub {_ASAP7.*} $driver ""]]
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
}
close $report

# Flops left out of every chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is in no chain"
  }
}

# ----------------------------------------------------------------------------
# Legal placement of the port cells
# ----------------------------------------------------------------------------

legalize
check_placement -verbose
report_cells $dir/reports/10_stitch_cells.rpt
write_db $dir/10_stitch.odb
