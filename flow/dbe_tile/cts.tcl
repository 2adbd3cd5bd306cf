# ============================================================================
# cts.tcl : clock tree and repair of the tile at SS and FF
# ============================================================================

source flow/common/corners.tcl
source flow/common/cell_report.tcl

set dir $::env(TILE_DIR)
read_db $dir/7_dplace.odb
read_sdc constraints/dbe_tile_func.sdc
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
source flow/common/place.tcl

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Every register sees four levels below the clock pin: the pin buffer, a
# branch buffer, its clock gate and one leaf buffer. The tree builder
# alone gave three levels above the gates and two below them (about 220 ps at
# SS), and it balanced the free registers with a chain of seven buffers.
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's default clock figure.

set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set gates {}
set free_pins {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[string match SDF* $master]} {
    lappend free_pins [get_pins [$inst getName]/CLK]
  }
}

# Free registers
# The registers on clk itself get a buffer in the place of a gate, so that
# they see the same levels as the gated ones. It is not a BUFx12f, which the
# tree builder would take for a tree of its own and skip.
set standin [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets clk] \
  -load_pins $free_pins -buffer_name clock_free -net_name clock_free]
set standin [$block findInst [get_full_name $standin]]

# Leaf level
# The tree builder clusters the sinks of every gate into leaves of about 12
# registers and moves each gate among its sinks. Net names go as one string,
# since a Tcl list would brace the escaped ones.
set leaf_nets [[[$standin findITerm Y] getNet] getName]
foreach gate $gates {
  append leaf_nets " " [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $leaf_nets \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30

# Branch buffers
# The gates and the stand-in are split at their median x, and each half is
# cut where its y positions leave the widest gap, which parts the bias
# table's gates from the pipeline's. A part of more than eight is halved. A
# BUFx24 at the centre of each part drives it, which keeps the slew at the
# gates' clock pins within 60 ps at TT.
proc halve {loads index} {
  set sorted [lsort -integer -index $index $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

set loads {}
foreach driver [concat $gates [list $standin]] {
  lassign [$driver getLocation] x y
  lappend loads [list $x $y $driver]
}
set parts {}
foreach half [halve $loads 0] {
  set sorted [lsort -integer -index 1 $half]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  foreach part [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
    if {[llength $part] > 8} {
      lappend parts {*}[halve $part 1]
    } else {
      lappend parts $part
    }
  }
}

set branches {}
foreach part $parts {
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach load $part {
    lassign $load x y driver
    incr sum_x $x
    incr sum_y $y
    set input [expr {$driver eq $standin ? "A" : "CLK"}]
    lappend pins [get_pins [$driver getName]/$input]
  }
  set count [llength $part]
  set branch [llength $branches]
  lappend branches [get_full_name [insert_buffer -buffer_cell BUFx24_ASAP7_75t_R \
    -net [get_nets clk] -load_pins $pins \
    -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
    -buffer_name clock_branch_$branch -net_name clock_branch_$branch]]
}

# Pin buffer
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net [get_nets clk] \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 2.0}]] \
  -buffer_name clock_pin -net_name clock_pin

# Root buffer of each leaf net removed
# Its leaves hang on the gate directly, which saves one level.
proc remove_root_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match clkbuf_0_* [$inst getName]]} {
      continue
    }
    set root_net [[$inst findITerm Y] getNet]
    set leaves {}
    foreach leaf [$root_net getITerms] {
      if {![$leaf isOutputSignal]} {
        lappend leaves $leaf
      }
    }
    odb::dbInst_destroy $inst
    foreach leaf $leaves {
      $leaf disconnect
      $leaf connect $net
    }
    odb::dbNet_destroy $root_net
    return [llength $leaves]
  }
  return 1
}

# Gate sizes
# A gate's drive follows its leaves: ICGx8DC for three or four, ICGx4 for
# two and ICGx2 for one.
remove_root_buffer [[$standin findITerm Y] getNet]
foreach gate $gates {
  set leaves [remove_root_buffer [[$gate findITerm GCLK] getNet]]
  set size [expr {$leaves > 2 ? "x8DC" : ($leaves > 1 ? "x4" : "x2")}]
  $gate swapMaster [$db findMaster ICG${size}_ASAP7_75t_R]
}

foreach net [$block getNets] {
  if {[string match clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair with the built tree
# ----------------------------------------------------------------------------
# The SDC is read again so that the port budgets count from the tree's mean
# clock arrival. Hold is repaired with 15 ps to spare, because hold inside
# the tile reads 4 to 6 ps worse in flat timing of the top than here, and
# extraction of the routed tile takes up to 5 ps more from the scan links
# than the estimates before routing.

set ::clock_tree_built 1
read_sdc constraints/dbe_tile_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Branch balance
# The branches near the clock pin reach their registers about 30 ps before
# those of the bias table, whose branches stand 40 um further down the trunk.
# A branch whose registers are on average more than 20 ps early gets one
# BUFx12f ahead of it.
proc branch_latency {branch} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $branch] findITerm Y] getNet]]
  set sum 0.0
  set count 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match SDF* $master]} {
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr count
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [expr {$sum / $count}]
}

set latest 0.0
foreach branch $branches {
  set latency($branch) [branch_latency $branch]
  set latest [expr {max($latest, $latency($branch))}]
}
foreach branch $branches {
  if {$latency($branch) < $latest - 20} {
    lassign [[$block findInst $branch] getLocation] x y
    set input [get_pins $branch/A]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets -of_objects $input] \
      -load_pins $input -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${branch}_delay -net_name ${branch}_delay
    puts [format "branch %s %.1f ps early, delayed" $branch [expr {$latest - $latency($branch)}]]
  }
}
foreach net [$block getNets] {
  if {[string match clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement
estimate_parasitics -placement
report_corners $dir/reports/8_cts_before_repair.rpt

repair_design
repair_timing -setup -hold -hold_margin 15 -repair_tns 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corners $dir/reports/8_cts_corners.rpt

set report $dir/reports/8_cts_clock.rpt
report_clock_latency -scenes SS                       >  $report
report_clock_skew -setup -scenes SS                   >> $report
report_clock_latency -scenes FF                       >> $report
report_clock_skew -hold -scenes FF                    >> $report

report_placed $dir/reports/8_cts.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $dir/reports/8_cts.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 \
  -format full_clock_expanded                          >> $dir/reports/8_cts.rpt

# Advance paths
# Every clock gate enable that ctl_advance reaches, with the gates' own early
# clock in the required time.
set advance $dir/reports/8_advance.rpt
report_checks -from [get_ports ctl_advance] -scenes SS -group_path_count 10000 \
  -endpoint_path_count 1 -format end                   >  $advance
report_checks -from [get_ports ctl_advance] -scenes SS -path_delay max -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $advance

report_cells $dir/reports/8_cts_cells.rpt
write_db $dir/8_cts.odb
