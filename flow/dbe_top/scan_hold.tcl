# ============================================================================
# scan_hold.tcl : hold margin of the scan inputs
# ============================================================================

# Pads every scan input (a register's SI or a tile's scan_in pin) whose hold
# slack is under its margin with buffers on its own branch of the net: under
# port_margin where the path starts at a port, under margin otherwise. An
# input is padded only while its setup slack exceeds setup_floor. Each round
# adds one buffer for every 12 ps that is missing, at most four, and then
# runs update, which must leave the timing current. Times in ps.
proc pad_scan_hold {tag margin port_margin setup_floor rounds update} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The paths are read first, since a setup query may retime and free them
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max $port_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} {
        continue
      }
      set name [get_full_name $end]
      if {![string match */SI $name] && ![regexp {^gen_tile\[\d+\]\.u_tile/scan_in\[\d+\]$} $name]} {
        continue
      }
      set target [expr {[get_property [get_property $path startpoint] is_port] ? $port_margin : $margin}]
      lappend found $end $target [get_property $path slack]
    }
    set todo {}
    foreach {end target slack} $found {
      if {$slack >= $target} {
        continue
      }
      set setup [get_property $end slack_max]
      if {$setup eq "" || $setup < $setup_floor} {
        continue
      }
      set count [expr {min(4, int(ceil(($target - $slack) / 12.0)))}]
      lappend todo $end $count
    }
    if {[llength $todo] == 0} {
      break
    }
    # The buffers are made in the database, which the timer follows, and
    # placed on the input pin; the update legalizes them. insert_buffer
    # legalizes each buffer as it makes it, which took minutes a hundred.
    foreach {end count} $todo {
      set iterm [sta::sta_to_db_pin $end]
      set box [$iterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      for {set k 0} {$k < $count} {incr k} {
        set buffer [odb::dbInst_create $block $master scan_hold_${tag}_${round}_$added]
        $buffer setLocation [lindex $location 0] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_held_${tag}_${round}_$added]
        set source [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        incr added
      }
    }
    puts "scan hold round $round: [expr {[llength $todo] / 2}] scan inputs under their margin"
    uplevel 1 $update
  }
  puts "scan hold: $added buffers in $round rounds"
  return $added
}
