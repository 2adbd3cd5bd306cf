# ============================================================================
# views.tcl : hand-off Liberty, LEF and netlists of one level
# ============================================================================

source flow/common/kit.tcl
source flow/common/timing_model.tcl

# The constraints are read at global scope and set names of their own, such
# as out and port, so this script's names stay clear of theirs.
set level       $::env(LEVEL)
set handoff_dir $::env(HANDOFF_DIR)
set suffix      [string tolower $corner]
read_db $::env(DATABASE)

# Views of the top's macros at this corner
# The SRAM has a typical view only, so every corner of the top rests on it,
# with the 10% derate of the constraints.
if {$level eq "dbe_top"} {
  read_liberty $::env(TILE_VIEWS)/dbe_tile_$suffix.lib
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Written with one corner loaded and from the functional constraints without
# set_driving_cell: write_timing_model counts the clock port's driver into
# every arc, and with several corners loaded the fast view takes the slow
# clock-to-output. Its setup checks hold for input transitions up to the
# top's limit, which each data input carries (timing_model.tcl).

set sdc $handoff_dir/work/${level}_views_func.sdc
file mkdir $handoff_dir/work
exec grep -v {^set_driving_cell} constraints/${level}_func.sdc > $sdc

# Extracted parasitics, read again after the SDC so that its loads count
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF)

# The level above times scan shift through this one too, so the view keeps
# scan_en's arcs.
unset_case_analysis [get_ports scan_en]

write_bounded_model ${level}_$suffix $level $handoff_dir/${level}_$suffix.lib [top_slew_limit]

if {$corner ne "SS"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef

# The SPEF names every instance and net, so a clash between the two name
# spaces of Verilog is refused here rather than renamed.
set block [ord::get_db_block]
set clashes {}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes] > 0} {
  error "[llength $clashes] instances share a net's name, such as [lindex $clashes 0]"
}
write_verilog $handoff_dir/$level.v
write_verilog -include_pwr_gnd $handoff_dir/${level}_pg.v

# ----------------------------------------------------------------------------
# Ring chain ports of the top, as the constraints find them
# ----------------------------------------------------------------------------
# The lookup of the committed constraints is replaced in the hand-off SDC by
# the ports that it finds on this layout, followed by the rest of the file.

if {$level eq "dbe_top"} {
  set lookup constraints/dbe_top_ring_chain.tcl
  source $lookup
  set channel [open $lookup]
  set text [read $channel]
  close $channel
  set rest [string first "# Scan enable and the other chains' ports, on clk" $text]
  if {$rest < 0 || [llength $ring_scan_in] != 1 || [llength $ring_scan_out] != 1} {
    error "the ring chain's scan ports are not found on $::env(DATABASE)"
  }

  set channel [open $handoff_dir/work/ring_chain.sdc w]
  puts $channel "# Ring chain ports, found on the final layout"
  puts $channel "set ring_scan_in  \[get_ports {[get_full_name $ring_scan_in]}\]"
  puts $channel "set ring_scan_out \[get_ports {[get_full_name $ring_scan_out]}\]"
  puts $channel ""
  puts -nonewline $channel [string range $text $rest end]
  close $channel
}
