# ============================================================================
# scan_hold.tcl : hold margin of the scan inputs
# ============================================================================

# Pads every scan input (a register's SI or a tile's scan_in pin) whose hold
# slack is under its margin with buffers on its own branch of the net: under
# port_margin where the path starts at a port, under margin otherwise. Each
# round adds one buffer for every 12 ps that is missing, at most four, and
# no more than keep the input's setup slack above setup_floor at 40 ps a
# buffer (a register's SI from a scan_in port: above 0 at 30 ps a buffer),
# and then runs update, which must leave the timing current. Times in ps.
#
# With method odb the buffers are made in the database, which the timer
# follows, and placed on the input pin for the update to legalize: that
# serves on placement parasitics, while on global-route parasitics it left
# them inconsistent (EST-0104 at the next repair). With method insert_buffer
# the resizer makes and legalizes each buffer, which serves on either, but
# took minutes for each few hundred.
proc pad_scan_hold {tag method margin port_margin setup_floor rounds update} {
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
      set from_port [get_property [get_property $path startpoint] is_port]
      set target [expr {$from_port ? $port_margin : $margin}]
      lappend found $end $target [get_property $path slack] [expr {$from_port && [string match */SI $name]}]
    }
    set todo {}
    foreach {end target slack port_register} $found {
      if {$slack >= $target} {
        continue
      }
      # Each buffer may take up to 40 ps of setup at SS, and the input keeps
      # setup_floor; a port path took 120 ps from four (trial top_i). A
      # register's SI from a scan_in port is held to 30 ps a buffer and no
      # floor: the west pin register's SI from scan_in[80] had 60 ps of
      # setup estimated after the tree and 159 ps extracted, got no pad, and
      # missed hold by 13.9 ps at FF (make signoff at commit 45003e8).
      set setup [get_property $end slack_max]
      if {$setup eq ""} {
        continue
      }
      set keep  [expr {$port_register ? 0.0 : $setup_floor}]
      set cost  [expr {$port_register ? 30.0 : 40.0}]
      set count [expr {min(4, int(ceil(($target - $slack) / 12.0)), int(floor(($setup - $keep) / $cost)))}]
      if {$count > 0} {
        lappend todo $end $count
      }
    }
    if {[llength $todo] == 0} {
      break
    }
    foreach {end count} $todo {
      for {set k 0} {$k < $count} {incr k} {
        if {$method eq "insert_buffer"} {
          insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $end] -load_pins $end \
            -buffer_name scan_hold_${tag}_${round}_$added -net_name scan_held_${tag}_${round}_$added
        } else {
          set iterm [sta::sta_to_db_pin $end]
          set box [$iterm getBBox]
          set buffer [odb::dbInst_create $block $master scan_hold_${tag}_${round}_$added]
          $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
          $buffer setPlacementStatus PLACED
          set net [odb::dbNet_create $block scan_held_${tag}_${round}_$added]
          set source [$iterm getNet]
          $iterm disconnect
          [$buffer findITerm A] connect $source
          [$buffer findITerm Y] connect $net
          $iterm connect $net
        }
        incr added
      }
    }
    puts "scan hold round $round: [expr {[llength $todo] / 2}] scan inputs under their margin"
    uplevel 1 $update
  }
  puts "scan hold ($tag): $added buffers"
  return $added
}
