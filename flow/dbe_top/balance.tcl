# ============================================================================
# balance.tcl : clock branches brought to one mean arrival
# ============================================================================

# The top's registers behind a clock gate are clocked 100 to 250 ps after the
# gate at SS, while the tree is balanced at the gates and the free registers.
# Each branch of the register subtree (a clock gate with its registers, the
# free registers of one leaf, or an SRAM) is therefore brought to the latest
# branch's mean arrival by buffers ahead of it, up to four stages a round,
# until the next stage would overshoot. update is run after each round to
# estimate the new wires. At the level of leaves, each leaf of a gated
# branch is then brought to the same target by buffers ahead of its leaf
# buffer, since a gate's leaves stand at different distances from it. The
# tiles are on a subtree of their own, which align_subtrees brings to the
# same mean.
proc balance_branches {tag update {level gates} {target ""}} {
  report_checks -path_delay max -scenes SS > /dev/null

  # Branches: name, pins whose mean arrival counts, pins that are delayed
  # Gates are kept by name and taken in sorted order: keyed by the timer's
  # object handles, which hold addresses, the branches came in a different
  # order in each session, and so did the numbered buffers and their places
  # (two sessions of this stage on one database, at one or six threads).
  set branches {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set gate_cell($name) $gate
    set gated_registers($name) {}
  }
  set free {}
  set leaves {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate [clock_gate_of $net]
    if {$gate ne ""} {
      lappend gated_registers([get_full_name [get_cells $gate]]) $pin
      dict lappend leaves [$net getName] $pin
    } elseif {[clock_source_net [$net getName]] eq "clk"} {
      dict lappend free [$net getName] $pin
    }
  }
  if {$level eq "leaves"} {
    dict for {net pins} $leaves {
      set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "name == A"]
      lappend branches [list $net $pins [list $input] 0.0]
    }
  } else {
    foreach name [lsort [array names gated_registers]] {
      lappend branches [list $name $gated_registers($name) \
        [get_pins -of_objects $gate_cell($name) -filter "name == CLK"] 0.0]
    }
    foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
      set pin [get_pins -of_objects $sram -filter "name == clk"]
      lappend branches [list [get_full_name $pin] [list $pin] [list $pin] 0.0]
    }
    dict for {net pins} $free {
      lappend branches [list $net $pins $pins 0.0]
    }
  }

  if {$target eq ""} {
    set target 0.0
    foreach branch $branches {
      lassign $branch name counted delayed offset
      set target [expr {max($target, [mean_arrival $counted $offset])}]
    }
  }
  puts [format "%d %s branches, target mean arrival %.1f ps at SS" [llength $branches] $level $target]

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
  puts "$level branches balanced with $added buffers in $round rounds"
  return $target
}

proc mean_arrival {pins offset} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + $offset}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Mean arrival of the two subtrees' registers at SS, the tiles' insertion
# included
proc subtree_means {} {
  report_checks -path_delay max -scenes SS > /dev/null
  set insertion [view_insertion $::env(TILE_VIEWS)/dbe_tile_ss.lib max]
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == dbe_tile" *] -filter "name == clk"]
  set top_pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    if {[clock_source_net [[[sta::sta_to_db_pin $pin] getNet] getName]] in {clk gate}} {
      lappend top_pins $pin
    }
  }
  lappend top_pins {*}[get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] -filter "name == clk"]
  return [list [mean_arrival $tile_pins $insertion] [mean_arrival $top_pins 0.0]]
}

# The later subtree's mean sets the target. Buffers go at the root of the
# earlier one: after the register subtree's root buffer, or ahead of both
# halves of the tile subtree, so that paths inside each subtree keep the
# chain as common path.
proc align_subtrees {tag update} {
  set step 22.0
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    lassign [subtree_means] tile top
    puts [format "mean arrival at SS: tile registers %.1f ps, top registers %.1f ps" $tile $top]
    set stages [expr {min(4, int(abs($tile - $top) / $step + 0.5))}]
    if {$stages == 0} {
      break
    }
    set block [ord::get_db_block]
    for {set stage 0} {$stage < $stages} {incr stage} {
      if {$top < $tile} {
        set inst [$block findInst clk_top_root_buffer]
        set net [[$inst findITerm Y] getNet]
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $loads \
          -location [instance_centre $inst] \
          -buffer_name clk_chain_buffer_${tag}_${round}_$stage -net_name clk_chain_${tag}_${round}_$stage
      } else {
        foreach side {west east} {
          set inst [$block findInst clk_tile_${side}_buffer]
          set net [[$inst findITerm A] getNet]
          insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$net getName]] \
            -load_pins [get_pins clk_tile_${side}_buffer/A] -location [instance_centre $inst] \
            -buffer_name clk_tile_delay_buffer_${side}_${tag}_${round}_$stage \
            -net_name clk_tile_delay_${side}_${tag}_${round}_$stage
        }
      }
      incr added
    }
    uplevel #0 $update
  }
  lassign [subtree_means] tile top
  puts [format "subtrees aligned with %d buffers: tile registers %.1f ps, top registers %.1f ps" $added $tile $top]
}
