# ============================================================================
# pdn.tcl : power grid and supply bump map of dbe_top
# ============================================================================

set dir $::env(TOP_DIR)
read_db $dir/5_tapcell.odb
source flow/common/kit.tcl
source flow/dbe_top/views.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 and straps on M5 feed the cells of the spine, the margins
# and the channels. The M5 pitch leaves a full strap pair in every channel.
# M6 to M9 form a mesh over the whole core. Each via stack between two of
# them lands on a strap of every layer it crosses, because a stack from M5
# straight to M8 left M6 and M7 pads as tall as the M8 strap, over the M6
# width limit and short of the V7 enclosure. Vias between straps keep a cut
# pitch of 0.078 um on V5 to V7 and 0.114 um on V8 to hold the cut spacing.

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 3.712 -pitch 8.0  -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.456 -pitch 8.0  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# M5 straps cross the SRAMs' M4 supply stripes at twice the core density,
# because the block draws the most current per area.

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -grid_over_boundary -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------
# The M6 straps of the mesh drop onto the tiles' M5 supply pins.

define_pdn_grid -name tile -voltage_domains CORE -macro -cells dbe_tile -grid_over_pg_pins
add_pdn_connect -grid tile -layers {M5 M6} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $dir/6_pdn.odb

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
# Bumps stand on a 40 um lattice, VDD and VSS in a checkerboard, and on a
# 20 um lattice with smaller pads over the SRAM block. The lattice is centered
# on the block. Sign-off feeds each bump at points spaced 4 um apart along the
# M9 straps of its net that pass under its pad.

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list $net [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
}

set sram_left 1e9
set sram_bottom 1e9
set sram_right -1e9
set sram_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    set sram_left   [expr {min($sram_left,   [microns [$box xMin]])}]
    set sram_bottom [expr {min($sram_bottom, [microns [$box yMin]])}]
    set sram_right  [expr {max($sram_right,  [microns [$box xMax]])}]
    set sram_top    [expr {max($sram_top,    [microns [$box yMax]])}]
  }
}
set origin_x [expr {($sram_left + $sram_right) / 2}]
set origin_y [expr {($sram_bottom + $sram_top) / 2}]
set core [$block getCoreArea]

set bumps {}
for {set p -40} {$p <= 40} {incr p} {
  for {set q -20} {$q <= 20} {incr q} {
    set x [expr {$origin_x + 20.0 * $p}]
    set y [expr {$origin_y + 20.0 * $q}]
    set over_sram [expr {$x >= $sram_left && $x <= $sram_right && $y >= $sram_bottom && $y <= $sram_top}]
    if {$over_sram} {
      set pad 10.0
      set net [expr {($p + $q) % 2 == 0 ? "VDD" : "VSS"}]
    } elseif {$p % 2 == 0 && $q % 2 == 0} {
      set pad 16.0
      set net [expr {($p / 2 + $q / 2) % 2 == 0 ? "VDD" : "VSS"}]
    } else {
      continue
    }
    set half [expr {$pad / 2}]
    if {$x - $half < [microns [$core xMin]] || $x + $half > [microns [$core xMax]] ||
        $y - $half < [microns [$core yMin]] || $y + $half > [microns [$core yMax]]} {
      continue
    }
    set points {}
    foreach strap $straps {
      lassign $strap strap_net strap_x strap_bottom strap_top
      if {$strap_net ne $net || abs($strap_x - $x) > $half} {
        continue
      }
      for {set offset [expr {-$half + 2.0}]} {$offset < $half} {set offset [expr {$offset + 4.0}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y > $strap_bottom && $point_y < $strap_top} {
          lappend points [list $strap_x $point_y]
        }
      }
    }
    if {[llength $points] == 0} {
      error "bump at $x $y has no $net strap under it"
    }
    lappend bumps [list $net $x $y $pad $points]
  }
}

set report [open $dir/reports/6_bumps.rpt w]
puts $report [format "%-5s %9s %9s %6s %6s" net x y pad points]
foreach bump $bumps {
  lassign $bump net x y pad points
  puts $report [format "%-5s %9.3f %9.3f %6.1f %6d" $net $x $y $pad [llength $points]]
}
foreach net {VDD VSS} {
  puts $report [format "%-5s %d bumps" $net [llength [lsearch -all -index 0 $bumps $net]]]
}
close $report

set map [open $dir/dbe_top.bumps.toml w]
puts $map "# [string repeat = 76]"
puts $map "# dbe_top.bumps.toml : supply bump map of dbe_top on M9"
puts $map "# [string repeat = 76]"
puts $map "# Generated by flow/dbe_top/pdn.tcl (make top-bumps) from the power grid."
puts $map "# Each bump is a set of feed points on the M9 straps of its net under its pad."
puts $map ""
puts $map {[power]}
foreach net {VDD VSS} {
  puts $map "sources.$net = \["
  foreach bump [lsearch -all -inline -index 0 $bumps $net] {
    lassign $bump net x y pad points
    set row {}
    foreach point $points {
      lappend row [format {["M9", %.3f, %.3f]} {*}$point]
    }
    puts $map "  [join $row {, }],"
  }
  puts $map "\]"
}
close $map
