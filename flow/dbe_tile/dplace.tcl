# ============================================================================
# dplace.tcl : scan chains, legal placement and setup repair of the tile
# ============================================================================

source flow/common/kit.tcl
source flow/common/cell_report.tcl
source flow/common/stitch.tcl

set dir $::env(TILE_DIR)
read_db $dir/6_gplace.odb

# Scan chains
# Strips of ten rows keep the serpentine's turns and its runs about equal.
set stitched [stitch_scan_chains 2.7 $dir/reports/7_scan_chains.rpt]
puts "stitched $stitched flops"

read_sdc constraints/dbe_tile_func.sdc
set_dont_use $dont_use_cells

# scan_en left free
# Repair then buffers its tree and sees the shift paths. The sign-off modes
# hold it by case analysis.
unset_case_analysis [get_ports scan_en]
source flow/common/place.tcl

# ----------------------------------------------------------------------------
# Output port cells
# ----------------------------------------------------------------------------
# Every output port is driven by a BUFx4 or INVx4 placed at its pin, so the
# view's clock-to-output arcs end in a real cell that drives the top's wire.
# The last flop of a chain lies up to 55 um from the scan pins, so it drives
# a relay beside it rather than that wire. Repair keeps its hands off these
# cells, because setup repair removes buffers that it finds on slack.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
foreach port [get_ports -filter "direction == output"] {
  set name [get_name $port]
  set bterm [$block findBTerm $name]
  set driver [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUF|INV)x[0-9]+_ASAP7_75t_R$} $master -> kind]} {
    error "$name is driven by [$driver getName] ($master), not by a port cell"
  }
  $driver swapMaster [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_R]

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  $driver setLocation \
    [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}] \
    [expr {[$core yMax] - $height}]

  if {[string match scan_out* $name]} {
    set source_net [[$driver findITerm A] getNet]
    foreach iterm [$source_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set flop [$iterm getInst]
      }
    }
    lassign [$flop getLocation] x y
    set index [string trim [string range $name 8 end] {[]}]
    set relay [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R \
      -net [get_nets [$source_net getName]] -load_pins [get_pins [$driver getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_out_${index}_relay -net_name scan_out_${index}_relayed]
    set_dont_touch $relay
  }
  set_dont_touch [get_cells [$driver getName]]
}

detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Vt recovery
# SLVT cells whose outputs have more than 60 ps of setup slack go back to
# LVT, which keeps SLVT well within the specification's share. The last
# setup pass takes back the few paths that this made too slow.
puts "swapped [swap_vt SL L 60] SLVT cells to LVT"
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_placed $dir/reports/7_dplace.rpt
report_cells $dir/reports/7_dplace_cells.rpt
write_db $dir/7_dplace.odb
