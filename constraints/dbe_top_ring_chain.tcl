# ============================================================================
# dbe_top_ring_chain.tcl : scan ports by clock, ring_clk chain found
# ============================================================================

# Stitching picks the port of ring_clk's chain by place, so it is found from
# the SI pins of ring_clk's registers, back through buffers to a port. Before
# stitching no SI pin leads to a scan port, and every one stays on clk.
set ring_scan_in  {}
set ring_scan_out {}
foreach cell [all_registers -clock ring_clk -cells] {
  set pin [get_pins -quiet -of_objects $cell -filter "name == SI"]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 8 && [llength $net] == 1 && $net ne "NULL"} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0 || [string first / [get_full_name [lindex $driver 0]]] < 0} {
      foreach port [get_ports scan_in*] {
        if {[get_full_name $port] eq [get_full_name $net]} {
          lappend ring_scan_in $port
          set name [string map {scan_in scan_out} [get_full_name $port]]
          foreach out [get_ports scan_out*] {
            if {[get_full_name $out] eq $name} {
              lappend ring_scan_out $out
            }
          }
        }
      }
      break
    }
    set source [get_cells -of_objects [lindex $driver 0]]
    if {$source eq "NULL" || ![string match {BUF*} [get_property $source ref_name]]} {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $source -filter "direction == input"]]
  }
}

# Scan enable and the other chains' ports, on clk
set clk_scan_in  [get_ports {scan_en scan_in*}]
set clk_scan_out [get_ports scan_out*]
foreach port [concat $ring_scan_in $ring_scan_out] {
  set clk_scan_in  [lsearch -all -inline -not -exact $clk_scan_in $port]
  set clk_scan_out [lsearch -all -inline -not -exact $clk_scan_out $port]
}
