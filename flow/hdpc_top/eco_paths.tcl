# Murun-HDPC top level, second ECO: the paths that still miss setup on the extracted wires of the first ECO
#
# The first ECO (eco.tcl) repairs with the new wires estimated, and the estimates of long nets on M2 and M3 run
# short: on top_eco_3 the extracted wire from a 62-load enable buffer to its farthest load took 78 ps at SS where
# the estimate gave about a third of that, and its slow edge doubled the next cell's delay. This stage reads the
# first ECO's extracted parasitics and repairs only what still misses:
#  - a net on a missing path whose wire from driver to load takes longer than a limit, with many loads, is split:
#    its loads go into groups of at most a set size, by halves along the longer side, each behind a buffer of its
#    own at the group's centre;
#  - hold cells on a path within a wider setup margin are taken down a size while their endpoint keeps hold with
#    some ps over the hold margin: this stage sees its new nets without wires (EST-0027, since the extracted
#    parasitics stand for the rest), so its own setup figures for them run high;
#  - setup repair by sizing, and hold repair with the margin, as in the first ECO, with a wider margin on the
#    paths from the stream input ports.
# Only new and resized cells move, and only the nets whose pins changed are routed again.
#
# The stage runs in passes, each on the previous one's extracted wires (TOP_PATH_ECO_PASS = 1, 2 and so on), until
# a pass finds every check met on them. Each pass times the nets that it routes again as they were before it: on
# the tenth clean rebuild the first pass estimated +10.5 ps of setup and no slew over the limit, and its routed
# result read -0.9 ps at SS on the load end test and 327.2 ps of slew behind one repair buffer; the second mended
# both and left 331.0 ps of slew on a partition output whose hold cell it had moved to the far load.

source flow/hdpc_top/setup.tcl
set pass [expr {[info exists ::env(TOP_PATH_ECO_PASS)] ? $::env(TOP_PATH_ECO_PASS) : 1}]
set eco_source $build/[expr {$pass == 1 ? "7_eco" : "8_eco_[expr {$pass - 1}]"}]
set eco_out $build/8_eco_$pass
puts "second ECO, pass $pass: [file tail $eco_source] to [file tail $eco_out]"
# cells that later passes add get names of their own
set name_tag [expr {$pass == 1 ? "" : "pass${pass}_"}]
read_db $eco_source.odb
foreach corner {slow fast} {
  read_spef -corner $corner $eco_source.spef
}
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]
set ::clock_tree_built 1
read_sdc constraints/hdpc_top.func.sdc
set_propagated_clock [all_clocks]

# as in the first ECO: hold repair sees the shift paths too, and setup to the gated scan outputs is the shift mode's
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

# Margins in ps. A path under the setup margin counts as missing. A wire from a driver to one of its loads that
# takes longer than wire_limit at SS, on a net of more than group_size loads, gets split.
set setup_margin 10
set hold_margin 10
set stream_hold_margin 20
set wire_limit 30
set group_size 16
# Hold cells come down a size on paths under hold_cell_setup_margin, while their endpoint keeps hold_cell_keep ps.
set hold_cell_setup_margin 30
set hold_cell_keep 15
# The slew steps work to slew_margin ps under the 320 ps limit, since a pass times the nets that it routes again
# without their new wires: on the tenth clean rebuild a partition output on 127 um of wire, under the limit before
# the second pass, read 331.0 ps after it.
set slew_limit 320
set slew_margin 20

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

# the endpoints under the setup margin, each with the pins of its worst path, as names
proc missing_paths {margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pins [lmap pin [[$path_end path] pins] { get_full_name $pin }]
    lappend found [list [get_full_name [get_property $path_end endpoint]] [lreverse $pins]]
  }
  return $found
}

proc late_arrival {pin} {
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

report_state "before the second ECO's pass $pass, extracted parasitics of [file tail $eco_source]"

# From the second pass on, stop where the previous pass's wires meet setup, hold, slew and capacitance.
if {$pass > 1} {
  tee -variable violators -quiet {report_check_types -max_slew -max_capacitance -violators}
  if {[sta::endpoint_violation_count max] == 0 && [sta::endpoint_violation_count min] == 0
      && ![string match *VIOLATED* $violators]} {
    puts "PATH_ECO_CLEAN: [file tail $eco_source] meets every check, pass $pass changes nothing"
    exit
  }
}
set missing [missing_paths $setup_margin]
puts "endpoints under $setup_margin ps of setup: [llength $missing]"
foreach miss [lrange $missing 0 19] {
  lassign $miss endpoint pins
  puts [format "  %-60s %6.1f" $endpoint [get_property [get_pins $endpoint] slack_max]]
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

# The nets on missing paths whose wire to the path's load is slower than the limit, with more loads than a group:
# for each, the slowest such wire seen.
proc resistive_nets {missing wire_limit group_size} {
  set nets [dict create]
  foreach miss $missing {
    lassign $miss endpoint pins
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
      set driver [get_pins -quiet [lindex $pins $i]]
      set load [get_pins -quiet [lindex $pins [expr {$i + 1}]]]
      if {$driver eq "" || $load eq ""} continue
      if {[get_property $driver direction] ne "output" || [get_property $load direction] ne "input"} continue
      set wire [expr {[late_arrival $load] - [late_arrival $driver]}]
      if {$wire <= $wire_limit} continue
      set net [[sta::sta_to_db_pin $load] getNet]
      if {[$net getSigType] eq "CLOCK"} continue
      set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]]
      if {$loads <= $group_size} continue
      if {![dict exists $nets $net] || [dict get $nets $net] < $wire} { dict set nets $net $wire }
    }
  }
  return $nets
}

# the loads {iterm x y} in groups of at most size, by halves along the longer side of their box
proc group_loads {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [group_loads [lrange $sorted $half end] $size]]
}

proc split_resistive_nets {nets group_size} {
  set count 0
  dict for {net wire} $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    set groups [group_loads $loads $group_size]
    puts [format "net %s: %d loads, slowest wire on a missing path %.1f ps, split into %d groups" \
      [$net getName] [llength $loads] $wire [llength $groups]]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set pins [lmap load $group { get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName] }]
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${::name_tag}path_split_[incr count] -net_name ${::name_tag}path_split_net_$count
    }
  }
  return $count
}

# Take the hold cells on each path under the setup margin down a size at a time, while the endpoint stays under
# it, and keep each step only if the endpoint keeps hold_keep ps of hold. The paths are read into names first.
proc shorten_hold_cells {setup_margin hold_keep} {
  set steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set block [ord::get_db_block]
  set shortened 0
  set cells_seen 0
  foreach miss [missing_paths $setup_margin] {
    lassign $miss endpoint_name pins
    set cells {}
    foreach pin_name $pins {
      set inst_name [file dirname $pin_name]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [lsearch $cells $inst_name] >= 0} continue
      if {[string match HB* [[$inst getMaster] getName]]} { lappend cells $inst_name }
    }
    incr cells_seen [llength $cells]
    foreach name $cells {
      while {[get_property [get_pins $endpoint_name] slack_max] < $setup_margin} {
        set master [[[$block findInst $name] getMaster] getName]
        if {![regexp {^(HB\dxp67)(_ASAP7_75t_\w+)$} $master -> size vt]} break
        set index [lsearch $steps $size]
        if {$index < 0 || $index == [llength $steps] - 1} break
        replace_cell $name [lindex $steps [expr {$index + 1}]]$vt
        if {[get_property [get_pins $endpoint_name] slack_min] < $hold_keep} {
          replace_cell $name $master
          break
        }
        incr shortened
      }
    }
  }
  puts "hold cells on paths under $setup_margin ps: $cells_seen; steps down a size kept: $shortened"
  return $shortened
}

# Mend the hold misses that repair_timing leaves, as in the first ECO: a delay cell in front of the capturing pin,
# where the pin's setup slack covers three times its delay.
proc pad_hold_endpoints {hold_margin prefix {from {}}} {
  set cells {HB1xp67_ASAP7_75t_R 14 HB2xp67_ASAP7_75t_R 22 HB3xp67_ASAP7_75t_R 30 HB4xp67_ASAP7_75t_R 38}
  set padded 0
  for {set round 0} {$round < 3} {incr round} {
    set misses {}
    set options [expr {[llength $from] ? [list -from $from] : {}}]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $hold_margin {*}$options] {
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
        -buffer_name ${prefix}_[incr padded] -net_name ${prefix}_net_$padded
      incr changed
    }
    puts "hold round $round: [llength $misses] endpoints under $hold_margin ps, $changed delay cells"
    if {$changed == 0} break
  }
  return $padded
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Move a clock buffer that drives a partition's clock pin alone from far away to beside the pin. The first ECO
# splits each pair's clock net by giving the nearer pin a buffer of its own, which leaves the other pin 88 um from
# its driver: on the rebudgeted top that edge took 84 ps at FF into u_slice_1 and 190 ps of slew at SS, and flat
# timing missed hold on u_slice_1's load inputs by 9.7 ps.
set moved_clock_drivers {}
for {set slice 0} {$slice < 8} {incr slice} {
  set pin [[$block findInst u_slice_$slice] findITerm clk]
  set net [$pin getNet]
  if {[llength [$net getITerms]] != 2} continue
  set driver [[$net getFirstOutput] getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
  if {$distance <= 40} continue
  $driver setLocation $pin_x $pin_y
  $driver setPlacementStatus PLACED
  lappend moved_clock_drivers [$driver getName]
  puts [format "clock driver %s of u_slice_%d/clk moved %.1f um to the pin" [$driver getName] $slice $distance]
}


# the net of a pin that report_check_types names: an instance pin, or a port of the top (the slew steps' margin
# brings ports between 300 and 320 ps into the report, and get_pins finds no port)
proc slew_report_net {name} {
  set sta_pin [get_pins -quiet $name]
  if {$sta_pin ne ""} { return [[sta::sta_to_db_pin $sta_pin] getNet] }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return NULL }
  return [$bterm getNet]
}

# Size up the driver of each pin still over the slew limit on the first ECO's extracted wires, as the first ECO
# does on its own. On the rebudgeted top one repair buffer's long wire left an inverter at 324 ps against 320.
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
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
puts "slew drivers sized up: [size_slew_drivers]"

# Put a repeater on each signal net that is still over the slew limit on the first ECO's wires, where the driver
# has no stronger size. The first ECO's hold repair puts HB hold cells in after its own slew repair, on wires it
# sees only as estimates, and the hold cells have no stronger size: in the third clean rebuild (release_top_4) 15
# pins behind HB4xp67 cells read up to 378.9 ps against 320 at sign-off. A net with at most four loads gets a
# BUFx12f halfway between its driver and their centre, as the first ECO does; a net with more gets a BUFx6f at the
# centre of each group of loads.
proc split_slew_nets {group_size} {
  set split 0
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    set net [[sta::sta_to_db_pin $sta_pin] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [$net getSigType] ne "CLOCK"} { dict set nets $net 1 }
  }
  foreach net [dict keys $nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] == 0} continue
    set driver [[[$net getFirstOutput] getInst] getName]
    if {[llength $loads] <= 4} {
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
      set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
      set pins [lmap load $loads { get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName] }]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${::name_tag}path_slew_[incr split] -net_name ${::name_tag}path_slew_net_$split
      puts "net [$net getName] from $driver: [llength $loads] loads behind a repeater halfway"
      continue
    }
    set groups [group_loads $loads $group_size]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set pins [lmap load $group { get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName] }]
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${::name_tag}path_slew_[incr split] -net_name ${::name_tag}path_slew_net_$split
    }
    puts "net [$net getName] from $driver: [llength $loads] loads in [llength $groups] groups"
  }
  return [list [dict size $nets] $split]
}
lassign [split_slew_nets $group_size] slew_nets slew_buffers
puts "slew nets split: $slew_nets, buffers: $slew_buffers"

set nets [resistive_nets $missing $wire_limit $group_size]
puts "nets split: [dict size $nets], buffers: [split_resistive_nets $nets $group_size]"
report_state "after the splits, new wires estimated"

# Setup repair sizes and swaps cells only, as in the first ECO, then the hold cells on what still misses.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_buffering
shorten_hold_cells $hold_cell_setup_margin $hold_cell_keep

unset_dont_use [get_lib_cells HB*_ASAP7*]
repair_timing -hold -hold_margin $hold_margin
# Delay the clock of a stream port register that sits too far ahead of the others. The sign-off limits the spread
# of the clock arrival over the registers that meet the stream ports to 50 ps either side of their mean at SS. The
# clean rebuild of the release (release_top_1) clocked u_load_chain.g_stage[0].previous_tag[12] 51.1 ps ahead of
# the mean, with one more register over, after a tree that on the earlier build left them inside. The port
# registers here are those at the far end of a timing path from or to a stream port. Each one more than
# port_skew_limit - port_skew_margin ahead of the mean gets a buffer in front of its clock pin; the rounds repeat
# while any is left and add a buffer each. A register too late is only reported: nothing here can make it earlier.
# The step runs after the resizer's hold repair and before the endpoint padding: run ahead of the repair (in
# release_top_2), it left the repair to put an HB4xp67 on a 36-load net of m_axis_tready, whose extracted wires cost
# 187 ps at SS and failed setup by 49.8 ps; here the hold that the later clock costs is padded at the endpoints.
set port_skew_limit 50
set port_skew_margin 10
set port_skew_buffer BUFx2_ASAP7_75t_L

# The registers at the far end of a timing path from or to a stream port, through any logic: forward from the
# inputs and backward from the outputs over the netlist, stopping at registers, clock gates and the partitions.
proc port_registers {block inputs outputs} {
  set found [dict create]
  foreach {ports forward} [list $inputs 1 $outputs 0] {
    set queue [lmap port $ports { [$block findBTerm [get_full_name $port]] getNet }]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set seen [$net getName] 1
      if {$forward} {
        set reached {}
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend reached [$iterm getInst] } }
      } else {
        set driver [$net getFirstOutput]
        set reached [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
      }
      foreach inst $reached {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found [$inst getName] 1
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} continue
          if {$forward ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend queue [$iterm getNet] }
        }
      }
    }
  }
  return [dict keys $found]
}

set port_regs [port_registers $block [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}] \
  [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]]
set port_skew_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set arrivals [dict create]
  foreach name $port_regs { dict set arrivals $name [get_property [get_pins $name/CLK] arrival_max_rise] }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set early [dict filter $arrivals script {name arrival} {
    expr {$mean - $arrival > $port_skew_limit - $port_skew_margin}
  }]
  set late [dict filter $arrivals script {name arrival} { expr {$arrival - $mean > $port_skew_limit - $port_skew_margin} }]
  puts [format "port skew round %d: %d stream port registers, mean %.1f ps, %.1f to %.1f ps, %d early, %d late" \
    $round [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [dict size $early] [dict size $late]]
  dict for {name arrival} $late {
    puts [format "  late, left as it is: %s at %.1f ps" $name $arrival]
  }
  if {[dict size $early] == 0} break
  dict for {name arrival} $early {
    set pin [[$block findInst $name] findITerm CLK]
    lassign [$pin getAvgXY] found x y
    insert_buffer -buffer_cell $port_skew_buffer -load_pins [list [get_pins $name/CLK]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name_tag}port_skew_[incr port_skew_buffers] -net_name ${name_tag}port_skew_net_$port_skew_buffers
    [[[$block findInst $name] findITerm CLK] getNet] setSigType CLOCK
    puts [format "  early: %s at %.1f ps, %.1f ps ahead; buffer port_skew_%d" $name $arrival [expr {$mean - $arrival}] \
      $port_skew_buffers]
  }
}
puts "port skew buffers: $port_skew_buffers"

pad_hold_endpoints $hold_margin ${name_tag}path_hold

# The stream inputs keep more hold than the margin. On top_eco_4, flat timing across both levels read 9.9 ps less
# hold on s_axis_tvalid into u_load_chain.row_count than the top alone (-0.7 against +9.2 ps at FF); the flat run
# draws the reference register of the stream budgets from every register of the flat design.
puts "stream inputs: [pad_hold_endpoints $stream_hold_margin ${name_tag}stream_hold [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]] delay cells"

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

puts "hold cells moved to their loads: [hold_cells_to_loads $masters]"

# legalise only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && $name ni $moved_clock_drivers} {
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
set missing_after [missing_paths $setup_margin]
puts "endpoints under $setup_margin ps of setup, new wires estimated: [llength $missing_after]"
foreach miss [lrange $missing_after 0 19] {
  lassign $miss endpoint pins
  puts [format "  %-60s %6.1f" $endpoint [get_property [get_pins $endpoint] slack_max]]
}

# A trial stops here, to judge the repairs before the detailed route.
if {[info exists ::env(TOP_ECO_TRIAL)]} {
  puts "trial: stopped before routing"
  exit 0
}

# a pin without an access point stops the router (DRT-1231): kept in a file for the next attempt, as in the first ECO
set reroute_file ${eco_out}_reroute.txt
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
global_route -end_incremental -allow_congestion -congestion_report_file ${eco_out}_congestion.rpt

set route_log ${eco_out}_route.log
if {[catch {tee -file $route_log [list detailed_route -output_drc ${eco_out}_drc.rpt -droute_end_iter 24 \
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

write_db $eco_out.odb
write_def $eco_out.def
write_verilog $eco_out.v
