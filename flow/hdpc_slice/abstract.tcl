# Partition abstract for the top

# Load one corner only: with both loaded, the fast view takes the slow clock-to-output and hides hold at the top.
set corner $::env(SLICE_ABSTRACT_CORNER)
set ::env(SLICE_CORNERS) $corner
source [file dirname [info script]]/setup.tcl

# Write the trial views from the repaired tree with estimated wires, or the hand-off views from the routed
# partition with its extracted wires.
set source $::env(SLICE_VIEW_SOURCE)
if {$source eq "routed"} {
  read_db $slice_build/7_eco.odb
  read_spef $slice_build/7_eco.spef
  set abstract $slice_build/handoff

} else {
  read_db $slice_build/4_2_cts_repair.odb
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set abstract $slice_build/abstract
}

# Read the constraints as after the tree, without the clock's driving cell.
set ::slice_timing_view 1
set ::clock_tree_built 1
read_sdc constraints/hdpc_slice.func.sdc
set insertion [mean_clock_arrival clk]
puts [format "mean clock arrival at the registers, %s corner: %.1f ps" $corner $insertion]

# Free scan_en, so that the view carries the scan ports' checks and arcs for the top's shift mode too.
unset_case_analysis [get_ports scan_en]

file mkdir $abstract
write_timing_model -library_name hdpc_slice_$corner -cell_name hdpc_slice $abstract/hdpc_slice_$corner.lib
puts "wrote $abstract/hdpc_slice_$corner.lib"

# the mean insertion delay, which the top's placement takes off the partitions' clock pins until its own tree
set handle [open $abstract/hdpc_slice_$corner.latency w]
puts $handle [format "%.1f" $insertion]
close $handle

# Block M1 to M6 whole, keeping the west-edge pins and the M6 supply straps as pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract/hdpc_slice.lef
  puts "wrote $abstract/hdpc_slice.lef"
}
