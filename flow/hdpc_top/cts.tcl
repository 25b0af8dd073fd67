# Murun-HDPC top level, clock tree

source flow/hdpc_top/setup.tcl
read_db $build/4_1_scan.odb
read_sdc constraints/hdpc_top.func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# The platform estimates clock wires at 51 ohm/um, as on M2; the trunk runs on M5 to M7.
set_wire_rc -clock -layer M5

# Build one tree for each clock. The tree builder puts the partitions' clock pins on a macro tree and the spine's
# registers on a register tree below it, and delays the register tree by the partitions' Liberty insertion.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Split the clock nets whose sinks lie far apart. The interface registers sit in thin columns beside their
# partitions' pins, and the tree builder's clusters of them spanned up to 157 um, where clock pins saw 117 ps of
# slew at SS. Each such net is cut along its longer side until every part spans at most the limit, and each part
# but the one nearest the driver gets a copy of the driver at its centre, fed from the driver's own input net, so
# that its sinks stay at the same depth. Leaf nets come first, then the nets that drive the leaf buffers.
proc sink_groups {sinks limit} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || max($span_x, $span_y) <= $limit} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$span_x > $span_y ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [sink_groups [lrange $sorted $half end] $limit]]
}

proc split_clock_nets {nets limit prefix} {
  set block [ord::get_db_block]
  set copies {}
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set groups [sink_groups $sinks $limit]
    if {[llength $groups] < 2} continue
    set centres {}
    set nearest 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
      set distance [expr {abs($x - [ord::dbu_to_microns $driver_x]) + abs($y - [ord::dbu_to_microns $driver_y])}]
      if {[llength $centres] == 0 || $distance < $best} {
        set best $distance
        set nearest [llength $centres]
      }
      lappend centres [list $x $y]
    }
    set index -1
    foreach group $groups centre $centres {
      if {[incr index] == $nearest} continue
      set name ${prefix}_[expr {[llength $copies] + 1}]
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      $copy setLocation [expr {int([ord::microns_to_dbu [lindex $centre 0]])}] [expr {int([ord::microns_to_dbu [lindex $centre 1]])}]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block ${prefix}_net_[expr {[llength $copies] + 1}]]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lappend copies $copy
    }
  }
  return $copies
}

set block [ord::get_db_block]
set leaf_nets {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk_regs [$net getName]]} { lappend leaf_nets $net }
}
set leaf_copies [split_clock_nets $leaf_nets 40 clkbuf_leaf_split]
set parent_nets {}
foreach net $leaf_nets {
  set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  if {[lsearch $parent_nets $parent] < 0} { lappend parent_nets $parent }
}
set parent_copies [split_clock_nets $parent_nets 80 clkbuf_branch_split]
puts "clock nets split: [llength $leaf_copies] leaf buffers and [llength $parent_copies] branch buffers added"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Read the constraints again, so that the port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/hdpc_top.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/hdpc_top/clock_report.tcl
set interface [interface_registers]
report_clock_arrivals "from the tree builder" $interface

# Some leaf clusters hang far from their branch of the tree, behind a chain of long-wire buffers, and their
# registers come 170 ps after the rest (the load chain's stage registers beside pair 1). Give each group of them
# a buffer of its own beside them, fed from the net one level above the nearest branch that feeds leaves on time,
# and remove the chain. Hanging them on that branch itself made its other leaves 160 ps late.
set block [ord::get_db_block]
set arrivals [register_arrivals]
set spine_mean [mean_arrival $arrivals [dict keys $arrivals] slow]
set leaves [dict create]
dict for {name corners} $arrivals {
  set leaf [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
  if {$leaf ne "NULL"} { dict lappend leaves [$leaf getInst] [dict get $corners slow] }
}
set late {}
set branches {}
dict for {leaf times} $leaves {
  set input [[$leaf findITerm A] getNet]
  if {![string match clkbuf_leaf_* [$leaf getName]]} continue
  if {[tcl::mathop::+ {*}$times] / [llength $times] > $spine_mean + 30} {
    lappend late $leaf
  } elseif {[string match clkbuf_* [[[$input getFirstOutput] getInst] getName]]} {
    lappend branches $input
  }
}
set branches [lsort -unique $branches]
set groups [dict create]
foreach leaf $late {
  lassign [[$leaf findITerm A] getAvgXY] found x y
  set nearest ""
  foreach net $branches {
    lassign [[$net getFirstOutput] getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  dict lappend groups [[[[$nearest getFirstOutput] getInst] findITerm A] getNet] $leaf
}
set group_count 0
dict for {parent group} $groups {
  set sum_x 0
  set sum_y 0
  foreach leaf $group {
    lassign [[$leaf findITerm A] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_late_group_[incr group_count]]
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  set group_net [odb::dbNet_create $block clock_late_group_net_$group_count]
  $group_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $group_net
  foreach leaf $group {
    set old [[$leaf findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $group_net
    puts "leaf [$leaf getName] moved to [$buffer getName] on [$parent getName]"

    # remove the buffers that now drive nothing
    while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set driver [[$old getFirstOutput] getInst]
      if {![string match wire* [$driver getName]]} break
      set next [[$driver findITerm A] getNet]
      puts "  removing [$driver getName]"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $next
    }
  }
}
detailed_placement
puts "late leaves moved: [llength $late], under $group_count buffers"
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
report_clock_arrivals "after moving the late leaves" $interface

# Drive each partition's clock pin from a buffer beside it. The views are written at the edge that a BUFx2 beside
# the pin gives (70 ps at SS, 36 ps at FF on the fifth rebuild's top, where every pin had its delay buffer). On the
# sixth rebuild the end pairs came out late, got no delay buffer, and a long-wire buffer 190 um away drove two
# partitions' pins at 265 to 301 ps of slew at SS and 261 to 298 ps at FF.
for {set slice 0} {$slice < 8} {incr slice} {
  set pin [get_pins u_slice_$slice/clk]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slice_clock_driver_$slice -net_name slice_clock_driver_net_$slice
}
estimate_parasitics -placement
puts "partition clock pin drivers: 8"

# The tree builder balances the partitions by their Liberty's max_clock_tree_path (356 ps at SS), not by the
# mean insertion to their registers (the .latency file), and the long-wire repair makes the end pairs' pins
# about 110 ps later than the centre pairs'. Delay each early partition pin, a buffer a round, until all lie
# within 8 ps of the latest.
set added 0
for {set round 0} {$round < 12} {incr round} {
  set pins {}
  for {set slice 0} {$slice < 8} {incr slice} {
    lappend pins u_slice_$slice/clk [clock_pin_arrival u_slice_$slice/clk slow]
  }
  set latest [tcl::mathfunc::max {*}[dict values $pins]]
  set early 0
  dict for {pin time} $pins {
    if {$time > $latest - 8} continue
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slice_clock_delay_[incr added] -net_name slice_clock_delay_net_$added
    incr early
  }
  if {$early == 0} break
  estimate_parasitics -placement
}
puts [format "partition clock delay buffers: %d, latest pin %.1f ps at SS" $added $latest]

# Then move the register tree until its interface registers sit one view insertion after the partition pins,
# at SS, by buffers in front of its root.
set target [expr {$latest + [dict get $slice_insertion slow]}]
set root_net [[ord::get_db_block] findNet clk_regs]
set root_added 0
for {set round 0} {$round < 12} {incr round} {
  set mean [mean_arrival [register_arrivals] [lmap name $interface { set name }] slow]
  if {$mean > $target - 8} break
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    set load $iterm
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name register_clock_delay_[incr root_added] -net_name register_clock_delay_net_$root_added
  set root_net [$load getNet]
  estimate_parasitics -placement
}
puts [format "register tree delay buffers: %d, interface registers at %.1f ps against %.1f at SS" \
  $root_added $mean $target]
detailed_placement
estimate_parasitics -placement

report_clock_arrivals "after the tree" $interface
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

puts "\nbefore repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/4_2_cts.odb
