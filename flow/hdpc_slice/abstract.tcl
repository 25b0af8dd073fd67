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

# Characterise the view at the clock edge that the top delivers, not at an ideal one: the view's arcs and checks
# are tables over the data pins' slew and load only, and the clock pin's slew is fixed here. An ideal edge made the
# fast view ask about 5 ps less hold at the inputs and give about 5 ps less clock-to-output. The figures are the
# slew of the top's tree at the partitions' clk pins on the fifth rebuild's top (release_top_6): 69.1 to 70.4 ps
# at SS, 46.7 to 47.6 at TT and 35.2 to 36.1 at FF. The top's clock report prints the slew it now delivers.
set clock_slew [dict get {slow 70 typical 48 fast 36} $corner]
set_input_transition $clock_slew [get_ports clk]
puts "clock pin slew for the view, $corner corner: $clock_slew ps"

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
