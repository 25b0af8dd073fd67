# Murun-HDPC top level, ECO on the routed database with its extracted parasitics
#
# The same kind of stage as the partition's ECO: the repairs run on the extracted wires, only new and resized
# cells move, and only the nets whose pins changed are routed again. The top adds two repairs of its own: a clock
# leaf whose registers see too slow a clock edge is split in two by a copy of its buffer on the same parent net,
# and a hold miss that repair_timing leaves is mended by a delay cell in front of the capturing pin.

source flow/hdpc_top/setup.tcl
set eco_source [expr {[info exists ::env(TOP_ECO_SOURCE)] ? $::env(TOP_ECO_SOURCE) : "$build/6_final"}]
read_db $eco_source.odb
foreach corner {slow fast} {
  read_spef -corner $corner $eco_source.spef
}
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]
set ::clock_tree_built 1
read_sdc constraints/hdpc_top.func.sdc
set_propagated_clock [all_clocks]

# Free the scan enable so that hold repair sees the shift paths too, and leave setup to the gated scan outputs
# to the shift mode, as in global route.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
# as in global route: hold repair sees the paths into the partitions' scan_in too
unset_path_exceptions -through [get_pins {u_slice_*/scan_in[*]}]
# With TOP_LEG_BUDGETS=1, hold each partition input's leg to its budget by a max delay to the pin, which keeps the
# view's hold check (leg_budgets.tcl); otherwise keep the setup cut through every partition scan_in.
if {$leg_budgets_on} {
  source flow/hdpc_top/leg_budgets.tcl
} else {
  set_false_path -setup -through [get_pins {u_slice_*/scan_in[*]}]
}
set block [ord::get_db_block]

# Register clock pins whose slowest edge at SS is over this many ps. Sign-off holds clock pins to 60 ps at TT; at
# SS the worst leaf's edge read 81 ps where sign-off read 74 at TT, so 60 at SS leaves about 5 ps in hand.
set clock_slew_limit 60

proc report_state {title} {
  puts "\n$title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "failing setup endpoints: [sta::endpoint_violation_count max]"
  puts "failing hold endpoints: [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -violators
}

proc slowest_clock_pins {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} { lappend found [list $pin $slew] }
  }
  return [lsort -real -decreasing -index 1 $found]
}

report_state "before the ECO, extracted parasitics"
set slow_pins [slowest_clock_pins $clock_slew_limit]
puts "clock pins over $clock_slew_limit ps at SS: [llength $slow_pins]"
foreach entry [lrange $slow_pins 0 9] {
  lassign $entry pin slew
  puts [format "  %-60s %6.1f" [get_full_name $pin] $slew]
}

# record each cell's master and each net's pins, to find what the ECO touches
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[[$inst getMaster] getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}

# the loads of a net in two halves along its longer side, each as {iterms x y}
proc split_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set groups {}
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set count [llength $group]
    lappend groups [list [lmap load $group { lindex $load 0 }] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $groups
}

# Split each clock leaf with a register clock pin over the limit: the far half of its registers moves to a copy
# of the leaf's buffer, placed at that half's centre and fed from the leaf buffer's own input net, so that the
# registers stay at the same depth of the tree.
proc split_clock_leaves {limit} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach entry [slowest_clock_pins $limit] {
    set net [[sta::sta_to_db_pin [lindex $entry 0]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    dict set leaves $net $inst
  }
  set count 0
  dict for {net inst} $leaves {
    set loads [$net getITerms]
    if {[llength $loads] < 3} continue
    lassign [split_loads $net] near far
    lassign [[$inst findITerm Y] getAvgXY] found dx dy
    lassign $near near_iterms nx ny
    lassign $far far_iterms fx fy
    # the half farther from the leaf buffer moves
    if {abs($nx - $dx) + abs($ny - $dy) > abs($fx - $dx) + abs($fy - $dy)} {
      lassign [list $near_iterms $nx $ny] far_iterms fx fy
    }
    # The copy hangs on the leaf buffer's input net, at the same depth, unless that net's driver stands farther
    # from the copy than the leaf buffer does. A long-wire buffer far from its loads is such a leaf: on the
    # seventh rebuild's top one stood 108 um from its two registers with its own driver 117 um further off, and a
    # copy on its input net took a 240 um wire and 344 ps of slew at SS at its input (limit 320). The copy then
    # repeats the leaf's own net beside the loads instead, one stage deeper, and takes every load that stands
    # nearer to it than to the leaf buffer.
    set parent [[$inst findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    set source $parent
    if {$parent_driver ne "NULL"} {
      lassign [$parent_driver getAvgXY] found px py
      if {abs($fx - $px) + abs($fy - $py) > abs($fx - $dx) + abs($fy - $dy)} {
        set source $net
        set far_iterms {}
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
          if {![$iterm isInputSignal]} continue
          lassign [$iterm getAvgXY] found lx ly
          if {abs($lx - $fx) + abs($ly - $fy) < abs($lx - $dx) + abs($ly - $dy)} {
            lappend far_iterms $iterm
            incr sum_x $lx
            incr sum_y $ly
          }
        }
        if {[llength $far_iterms] == 0} continue
        set fx [expr {$sum_x / [llength $far_iterms]}]
        set fy [expr {$sum_y / [llength $far_iterms]}]
      }
    }
    set copy [odb::dbInst_create $block [$inst getMaster] clock_leaf_split_[incr count]]
    $copy setLocation $fx $fy
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block clock_leaf_split_net_$count]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far_iterms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    set how [expr {$source eq $parent ? "beside it on its input net" : "behind it, repeating its net"}]
    puts "clock leaf [$net getName]: [llength $far_iterms] of [expr {[llength $loads] - 1}] pins moved to [$copy getName], $how"
  }
  return $count
}

# the net of a pin that report_check_types names: an instance pin, or a port of the top, which get_pins does not
# find
proc slew_report_net {name} {
  set sta_pin [get_pins -quiet $name]
  if {$sta_pin ne ""} { return [[sta::sta_to_db_pin $sta_pin] getNet] }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return NULL }
  return [$bterm getNet]
}

# Size up the driver of each net that breaks the slew limit on the extracted wires, up to three rounds, as in the
# partition's ECO: the resizer does not read extracted parasitics, so repair_design finds few of these nets.
proc size_slew_drivers {} {
  set sized 0
  for {set round 0} {$round < 3} {incr round} {
    tee -variable report -quiet {report_check_types -max_slew -violators}
    set drivers [dict create]
    foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
      set net [slew_report_net $pin]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [$net getSigType] ne "CLOCK"} { dict set drivers [$driver getInst] 1 }
    }
    if {[dict size $drivers] == 0} break
    set changed 0
    foreach inst [dict keys $drivers] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem drive fast vt]} continue
      set stronger {}
      foreach cell [get_lib_cells ${stem}*$vt] {
        set name [get_name $cell]
        if {[regexp "^[string map {. \\.} $stem](\\d+)(f?)$vt\$" $name -> other_drive] && $other_drive > $drive
            && ![string match *xp* $name]} {
          lappend stronger [list $other_drive $name]
        }
      }
      if {[llength $stronger] == 0} continue
      set choice [lindex [lsort -integer -index 0 $stronger] [expr {min(1, [llength $stronger] - 1)}] 1]
      replace_cell [$inst getName] $choice
      incr changed
    }
    puts "slew round $round: [dict size $drivers] drivers, $changed sized up"
    incr sized $changed
    if {$changed == 0} break
  }
  return $sized
}

# Split each signal net still over the limit, where the wire rather than the driver sets the slew: its loads go in
# two halves, each behind a buffer of its own at the half's centre.
proc split_slew_nets {} {
  set split 0
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {[$net getFirstOutput] ne "NULL" && [$net getSigType] ne "CLOCK"} { dict set nets $net 1 }
  }
  foreach net [dict keys $nets] {
    if {[llength [$net getITerms]] < 5} {
      # a long wire to a few loads gets a repeater halfway between its driver and their centre
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
      set x [expr {($driver_x + $sum_x / [llength $pins]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $pins]) / 2}]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name slew_repeater_[incr split] -net_name slew_repeater_net_$split
      continue
    }
    foreach group [split_loads $net] {
      lassign $group iterms x y
      set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name slew_split_[incr split] -net_name slew_split_net_$split
    }
  }
  puts "slew: [dict size $nets] nets split, $split buffers"
  return $split
}

# Where a path misses setup through hold cells whose endpoint has hold to spare, take the hold cells down a size,
# one at a time, and keep each step only if the endpoint still meets hold with the margin. The paths are read
# into names first, since a path found before a cell changes is not valid after it.
proc shorten_hold_cells {hold_margin} {
  set steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[string match hold* $name] && [lsearch $cells $name] < 0} { lappend cells $name }
    }
    if {[llength $cells]} { lappend misses [list [get_full_name [get_property $path_end endpoint]] $cells] }
  }
  set shortened 0
  foreach miss $misses {
    lassign $miss endpoint_name cells
    foreach name $cells {
      set endpoint [get_pins $endpoint_name]
      if {[get_property $endpoint slack_max] >= 0} break
      set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
      if {![regexp {^(HB\dxp67)(_ASAP7_75t_\w+)$} $master -> size vt]} continue
      set index [lsearch $steps $size]
      if {$index < 0 || $index == [llength $steps] - 1} continue
      replace_cell $name [lindex $steps [expr {$index + 1}]]$vt
      if {[get_property [get_pins $endpoint_name] slack_min] < $hold_margin} {
        replace_cell $name $master
      } else {
        incr shortened
      }
    }
  }
  puts "setup misses through hold cells: [llength $misses]; hold cells taken down a size: $shortened"
  return $shortened
}

# Mend the hold misses that repair_timing leaves (RSZ-0064) with a delay cell in front of the capturing pin, the
# shortest that the miss needs (delays at FF from the kit's tables at a light load), where the pin's setup slack at SS
# covers three times that delay. The misses are read into names before any cell goes in.
proc pad_hold_endpoints {hold_margin} {
  set cells {HB1xp67_ASAP7_75t_R 14 HB2xp67_ASAP7_75t_R 22 HB3xp67_ASAP7_75t_R 30 HB4xp67_ASAP7_75t_R 38}
  set padded 0
  for {set round 0} {$round < 3} {incr round} {
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      set endpoint [get_property $path_end endpoint]
      if {[get_property $endpoint direction] ne "input"} continue
      lappend misses [list [get_full_name $endpoint] [expr {$hold_margin - [get_property $path_end slack]}]]
    }
    if {[llength $misses] == 0} break
    set changed 0
    foreach miss $misses {
      lassign $miss endpoint_name need
      set endpoint [get_pins $endpoint_name]
      set setup_slack [get_property $endpoint slack_max]
      foreach {cell delay} $cells {
        set choice $cell
        set choice_delay $delay
        if {$delay >= $need} break
      }
      if {$setup_slack < 3 * $choice_delay} {
        if {!$::leg_budgets_on} continue
        # With the legs held to their budgets, where the setup slack does not cover that cell, take the longest cell
        # that it covers and that still brings the pin's hold to zero, short of the margin: leg_budgets.tcl leaves the
        # tester's scan_in into u_slice_0 a window of about 75 ps at SS, which the margin's cell overruns.
        set choice ""
        foreach {cell delay} $cells {
          if {$setup_slack >= 3 * $delay && $delay >= $need - $hold_margin} {
            set choice $cell
            set choice_delay $delay
          }
        }
        if {$choice eq ""} continue
      }
      lassign [[sta::sta_to_db_pin $endpoint] getAvgXY] found x y
      insert_buffer -buffer_cell $choice -load_pins [list $endpoint] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_[incr padded] -net_name eco_hold_net_$padded
      incr changed
    }
    puts "hold round $round: [llength $misses] endpoints under $hold_margin ps, $changed delay cells"
    if {$changed == 0} break
  }
  return $padded
}

# Move each hold cell that this ECO added to the centre of its loads. The resizer puts a hold cell part way along
# the wire that it splits, and legalisation in the crowded spine can take it further: on the third clean rebuild
# (release_top_4) HB4xp67 cells drove up to 63 um of wire to their one load, and sign-off read 15 pins over the
# 320 ps slew limit at SS, the worst 378.9 ps. Beside its loads, a hold cell drives almost no wire, and the long
# wire stays on the net of the driver ahead of it, which drove that wire before the repair, was sized for it on the
# extracted wires, and keeps the net's name and so its extracted parasitics in this session. Hold cells in a chain
# follow their loads over the passes. A net that leaves through a port keeps its cell where it is.
proc hold_cells_to_loads {masters {min_distance 5}} {
  set block [ord::get_db_block]
  set moved [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[dict exists $masters [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
      if {$loads == 0} continue
      set x [expr {$sum_x / $loads}]
      set y [expr {$sum_y / $loads}]
      lassign [[$inst findITerm Y] getAvgXY] found out_x out_y
      if {[ord::dbu_to_microns [expr {abs($x - $out_x) + abs($y - $out_y)}]] <= $min_distance} continue
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation [expr {$inst_x + $x - $out_x}] [expr {$inst_y + $y - $out_y}]
      $inst setPlacementStatus PLACED
      dict set moved [$inst getName] 1
      incr changed
    }
    puts "hold cells to their loads, pass $pass: $changed moved"
    if {$changed == 0} break
  }
  return [dict size $moved]
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
puts "clock leaves split: [split_clock_leaves $clock_slew_limit]"
size_slew_drivers
split_slew_nets

# Repair setup on the routed wires. Setup repair removes no buffer, so that it undoes no hold repair.
# repair_design is left out: it sees its own new wires only as wire-load estimates, and in the second top ECO
# its long-wire buffers (BUFx2 driving 31 fF, 156 ps of slew) made 700 endpoints miss setup by up to 57 ps. For
# the same reason setup repair only sizes and swaps cells.
repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_buffering
shorten_hold_cells 10

# Free the HB hold cells for hold repair only. With them free from the start, repair_design took HB1xp67 cells as
# long-wire buffers in the first top ECO, and one of them drove 34 fF at 800 ps.
unset_dont_use [get_lib_cells HB*_ASAP7*]
repair_timing -hold -hold_margin 10
pad_hold_endpoints 10
puts "hold cells moved to their loads: [hold_cells_to_loads $masters]"

# legalise only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# drop the wires of every net whose pins changed, then route them again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "nets rerouted by the ECO: $touched"
report_state "after the repairs, extracted and estimated parasitics"
set slow_pins [slowest_clock_pins $clock_slew_limit]
puts "clock pins over $clock_slew_limit ps at SS after the ECO, new wires estimated: [llength $slow_pins]"
foreach entry [lrange $slow_pins 0 9] {
  lassign $entry pin slew
  puts [format "  %-60s %6.1f" [get_full_name $pin] $slew]
}

# The router can stop on a pin without an access point on a net that the ECO never touched (DRT-1231). A second
# detailed_route in the same session then stalls, so such a pin is kept in a file, the session ends, and the next
# attempt drops that net's wires as well.
set reroute_file $build/7_eco_reroute.txt
if {[file exists $reroute_file]} {
  set handle [open $reroute_file]
  set reroute_pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $reroute_pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "instance of pin $pin in $reroute_file not found"
    }
    set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "net [$net getName] of $pin routed again"
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/7_eco_congestion.rpt

set route_log $build/7_eco_route.log
if {[catch {tee -file $route_log [list detailed_route -output_drc $build/7_eco_drc.rpt -droute_end_iter 24 \
    -drc_report_iter_step 8 -verbose 1]} message]} {
  set handle [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {$message ne "DRT-1231" || [llength $pins] == 0} {
    error "detailed route stopped: $message"
  }
  set handle [open $reroute_file a]
  foreach {line pin} $pins {
    puts $handle $pin
  }
  close $handle
  puts "ECO_RETRY: detailed route stopped at [lindex $pins 1]"
  exit 1
}

# fill and connect the supplies again
filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog $build/7_eco.v
