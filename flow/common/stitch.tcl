# ============================================================================
# stitch.tcl : scan chains stitched by placed location
# ============================================================================

# Centre of an instance in microns
proc instance_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Port cell placed at its pin, to be legalized later
proc place_port_cell {master name pin_name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set pin [lindex [[$block findBTerm $pin_name] getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Net on an output pin, made when the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[string tolower $pin]_[$inst getId]]
    $iterm connect $net
  }
  return $net
}

# One chain, from scan_in[index] through its members to scan_out[index]
# Returns the chain's wire length in microns and its scan_out driver.
proc stitch_chain {index members} {
  set block [ord::get_db_block]

  # Scan input buffer
  # New cells and nets are named without brackets, which the SPEF and
  # Verilog writers escape in ways that their readers do not undo.
  set in_name "scan_in\[$index\]"
  set in_net [[$block findBTerm $in_name] getNet]
  if {[llength [$in_net getITerms]] > 0} {
    error "$in_name drives logic already"
  }
  set buffer [place_port_cell BUFx2_ASAP7_75t_R scan_in_${index}_buffer $in_name]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_${index}_buffered]
  [$buffer findITerm Y] connect $previous

  # Flops in order
  set wire 0.0
  set last_point [instance_centre $buffer]
  foreach flop $members {
    if {[[$flop findITerm SI] getNet] ne "NULL"} {
      error "[$flop getName] is stitched already"
    }
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
    set point [instance_centre $flop]
    set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) \
                          + abs([lindex $point 1] - [lindex $last_point 1])}]
    set last_point $point
  }

  # Scan output driver in place of the RTL's tie
  set out_name "scan_out\[$index\]"
  set out_net [[$block findBTerm $out_name] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "$out_name is driven by [$tie getName], not by a tie"
    }
    odb::dbInst_destroy $tie
  }
  set driver [expr {[llength $members] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set port_cell [place_port_cell $driver scan_out_${index}_driver $out_name]
  [$port_cell findITerm A] connect $previous
  [$port_cell findITerm Y] connect $out_net

  return [list $wire $driver]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Every scan flop is ordered along a serpentine of horizontal strips, from the
# north edge, where the scan pins stand, to the south. The order is cut into
# one run of equal length for each scan_in port, and run i goes from
# scan_in[i] to scan_out[i]. The tie that the RTL puts on each scan_out is
# removed.
#
# SDFH has only QN, so every flop inverts the shifted bit. A chain of odd
# length therefore ends in an inverter at its scan_out and one of even length
# in a buffer, so that each scan_out repeats its scan_in exactly N shift
# cycles later. Flop k of a chain, counted from 0 at scan_in, gives the
# shifted-in bit on QN when k is odd and its inverse when k is even.

proc stitch_scan_chains {strip_height report} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]
  set top   [expr {double([$core yMax]) / $dbu}]

  set chains 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr chains
    }
  }

  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "[$inst getName] is stitched already"
    }
    lassign [instance_centre $inst] x y
    set strip [expr {int(($top - $y) / $strip_height)}]
    set along [expr {$strip % 2 ? $x : -$x}]
    lappend keyed [list $strip $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  set count [llength $ordered]
  set base  [expr {$count / $chains}]
  set extra [expr {$count % $chains}]
  if {$base + ($extra > 0) > 400} {
    error "$count flops need chains of over 400"
  }

  set out [open $report w]
  puts $out [format "%-6s %6s %10s %-10s" chain flops "wire um" "scan_out"]
  set first 0
  for {set i 0} {$i < $chains} {incr i} {
    set length [expr {$base + ($i < $extra)}]
    set members [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length

    lassign [stitch_chain $i $members] wire driver
    puts $out [format "%-6d %6d %10.1f %-10s" $i $length $wire [regsub {_ASAP7.*} $driver ""]]
    foreach flop $members {
      puts $out "  [$flop getName]"
    }
  }
  close $out
  return $count
}
