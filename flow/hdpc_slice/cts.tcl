# Partition clock tree

source [file dirname [info script]]/setup.tcl

read_db $slice_build/3_3_place.odb
read_sdc constraints/hdpc_slice.func.sdc
source $platform/setRC.tcl
set_dont_use $slice_dont_use

# The platform estimates clock wires at 51 ohm/um, as on M2; the tree's trunks run on M5 and M6.
set_wire_rc -clock -layer M5

# One tree from the clock pin at mid-edge, through the clock gates of the RTL wrappers, in strong LVT buffers.
# Leaves of at most ten registers within 30 um: with the builder's own choice (clusters of 10 or 30 within 50 um),
# the fourth clean rebuild (release_slice_4) had a BUFx12f leaf of 19 symbol registers over 44 um that the sign-off
# read at 86.7 ps of clock slew at TT against 60. A whole partition flow with these leaves read 40.8 ps, clock skew 69.5
# against 111.5 ps, and more setup and hold after the ECO (cts_cluster), for 918 hold buffers against 331.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 30 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Read the constraints again, so that the port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/hdpc_slice.func.sdc
estimate_parasitics -placement

# The tree builder offsets each clock gate's branch by its own estimate, and the six gated branches came out 20 to
# 80 ps ahead of the free registers at SS (the symbol registers at 268 ps against 345), which turned thousands of
# short paths into hold misses. Delay each early branch at its gate's clock pin, one buffer at a time, until its
# mean arrival is within 10 ps of the free registers' mean.
proc branch_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[branch_registers [$out getNet]]
        }
      }
    } else {
      lappend found [string map {\\ {}} [$inst getName]]
    }
  }
  return $found
}

proc register_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set arrivals [string map {\\ {}} [sta::get_full_name [$pin instance]]] [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

proc mean_of {arrivals names} {
  set sum 0.0
  set count 0
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      set sum [expr {$sum + [dict get $arrivals $name]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gated {}
set branches [dict create]
foreach gate $gates {
  set names [branch_registers [[$gate findITerm GCLK] getNet]]
  dict set branches [$gate getName] $names
  lappend gated {*}$names
}
set arrivals [register_arrivals]
set free {}
dict for {name time} $arrivals {
  if {$name ni $gated} { lappend free $name }
}
set target [mean_of $arrivals $free]
puts [format "free registers: %d, mean arrival %.1f ps at SS" [llength $free] $target]
set added 0
foreach gate $gates {
  set gate_name [$gate getName]
  set names [dict get $branches $gate_name]
  for {set step 0} {$step < 12} {incr step} {
    set mean [mean_of $arrivals $names]
    if {$mean eq "" || $mean >= $target - 10} break
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $gate_name/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_[incr added] -net_name clock_delay_net_$added
    estimate_parasitics -placement
    set arrivals [register_arrivals]
  }
  puts [format "gate %s: %d registers, mean arrival %.1f ps at SS" $gate_name [llength $names] \
    [mean_of $arrivals $names]]
}
puts "clock delay buffers added: $added"
detailed_placement
estimate_parasitics -placement

# tree figures at each corner
foreach corner $slice_corners {
  puts [format "mean clock arrival at the registers, %s corner: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_cell_mix "after the clock tree"

puts "\nbefore repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $slice_build/4_1_cts.odb
