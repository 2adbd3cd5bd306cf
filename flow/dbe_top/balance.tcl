# ============================================================================
# balance.tcl : clock branches brought to one mean arrival
# ============================================================================

# A tile's registers are clocked its view's insertion delay after its pin,
# and the registers behind a clock gate 100 to 250 ps after the gate at SS,
# while the tree is balanced at the tile pins, the gates and the free
# registers. Each branch (a tile, a clock gate with its registers, the free
# registers of one leaf, or an SRAM) is therefore brought to the latest
# branch's mean arrival by buffers ahead of it, up to four stages a round,
# until the next stage would overshoot. The port budgets count from the mean
# arrival, so the port registers then meet them as planned. update is run
# after each round to estimate the new wires.
proc balance_branches {tag update} {
  report_checks -path_delay max -scenes SS > /dev/null
  set tile_insertion [view_insertion $::env(TILE_VIEWS)/dbe_tile_ss.lib max]

  # Branches: name, pins whose mean arrival counts, pins that are delayed
  set branches {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dbe_tile" *] -filter "name == clk"] {
    lappend branches [list [get_full_name $pin] [list $pin] [list $pin] $tile_insertion]
  }
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set gated_registers($gate) {}
  }
  set free {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate [clock_gate_of $net]
    if {$gate ne ""} {
      lappend gated_registers([get_cells $gate]) $pin
    } elseif {[clock_source_net [$net getName]] eq "clk"} {
      dict lappend free [$net getName] $pin
    }
  }
  foreach gate [array names gated_registers] {
    lappend branches [list [get_full_name $gate] $gated_registers($gate) \
      [get_pins -of_objects $gate -filter "name == CLK"] 0.0]
  }
  foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
    set pin [get_pins -of_objects $sram -filter "name == clk"]
    lappend branches [list [get_full_name $pin] [list $pin] [list $pin] 0.0]
  }
  dict for {net pins} $free {
    lappend branches [list $net $pins $pins 0.0]
  }

  set target 0.0
  foreach branch $branches {
    lassign $branch name counted delayed offset
    set target [expr {max($target, [mean_arrival $counted $offset])}]
  }
  puts [format "%d branches, latest mean arrival %.1f ps at SS" [llength $branches] $target]

  set step 22.0
  set added 0
  for {set round 0} {$round < 16} {incr round} {
    set k 0
    foreach branch $branches {
      lassign $branch name counted delayed offset
      set stages [expr {min(4, int(($target - [mean_arrival $counted $offset]) / $step + 0.5))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set nets {}
        foreach pin $delayed {
          dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
        }
        dict for {net pins} $nets {
          insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets $net] -load_pins $pins \
            -buffer_name clk_balance_${tag}_${round}_$k -net_name clk_balanced_${tag}_${round}_$k
          incr k
        }
      }
    }
    if {$k == 0} {
      break
    }
    incr added $k
    uplevel #0 $update
    report_checks -path_delay max -scenes SS > /dev/null
  }
  puts "branches balanced with $added buffers in $round rounds"
}

proc mean_arrival {pins offset} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + $offset}]
  }
  return [expr {$sum / [llength $pins]}]
}
