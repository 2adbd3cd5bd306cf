# ============================================================================
# tapcell.tcl : row cuts, taps and end caps of dbe_top
# ============================================================================

set dir $::env(TOP_DIR)
read_db $dir/4_pins.odb
source flow/common/kit.tcl
source flow/dbe_top/views.tcl

# ----------------------------------------------------------------------------
# Pin escape beside the SRAMs
# ----------------------------------------------------------------------------
# Every SRAM pin is on M4 along one edge. In the first routed run, cells,
# rails and the rails' via stacks to M5 packed against those edges left 4,900
# of the first pass's 5,764 violations within 14 um of them. Rows are cut
# for 10 um beside each pin edge, so that the pins escape over empty rows
# without rails.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set escape [expr {round(10.0 * $dbu)}]
set margin [expr {round(1.0 * $dbu)}]

set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set left  [expr {[$box xMin] - $escape}]
    set right [$box xMin]
  } else {
    set left  [$box xMax]
    set right [expr {[$box xMax] + $escape}]
  }
  lappend strips [list $left [expr {[$box yMin] - $margin}] $right [expr {[$box yMax] + $margin}]]
}

foreach strip $strips {
  lassign $strip left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top ||
        [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site  [$row getSite]
    set width [$row getSpacing]
    set name  [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [$row getSiteCount]
    set west_sites [expr {($left - $x) / $width}]
    set east_x [expr {$x + (($right - $x + $width - 1) / $width) * $width}]
    set east_sites [expr {$sites - ($east_x - $x) / $width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $width
    }
  }
}
puts "[llength $strips] SRAM pin edges cleared of rows"

# ----------------------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------------------
# Rows stop 1 um short of every macro, as they already do at the keep-out.
# The channels keep about 2.9 um of rows for buffers, each row with a tap at
# both ends.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   1.0 \
  -halo_width_y   1.0

write_db $dir/5_tapcell.odb
