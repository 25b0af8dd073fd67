# Partition ECO on the routed database, in two passes
#
# The resizer times the nets that it adds only as bare pins (EST-0027): read_spef gives it the extracted wires of
# the nets that stay, and no estimate for its new ones. The fifth rebuild's ECO read +21.0 ps of setup where the
# sign-off read -17.0 ps, on a path through a buffer that repair_design had added, timed without its wires. So a first
# pass repairs slew, setup and hold on the routed partition (6_final) and routes the changed nets, its result is
# extracted, and a second pass repairs on those extracted wires by sizing only, which keeps every net's wires,
# with hold cells where hold needs them.

source [file dirname [info script]]/setup.tcl

set eco_pass [expr {[info exists ::env(SLICE_ECO_PASS)] ? $::env(SLICE_ECO_PASS) : 1}]
set eco_source [dict get {1 6_final 2 7_eco_1} $eco_pass]
set eco_out [dict get {1 7_eco_1 2 7_eco} $eco_pass]
puts "ECO pass $eco_pass: $eco_source to $eco_out"
read_db $slice_build/$eco_source.odb
foreach corner $slice_corners {
  read_spef -corner $corner $slice_build/$eco_source.spef
}
source $platform/setRC.tcl
set_dont_use $slice_dont_use
set ::clock_tree_built 1
read_sdc constraints/hdpc_slice.func.sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

puts "\nbefore the ECO, extracted parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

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

# Size up the driver of each net that breaks the slew limit on the extracted wires, up to three rounds. The
# resizer does not read extracted parasitics (read_spef leaves it on wire-load estimates), so repair_design
# finds only a few of these nets.
proc size_slew_drivers {} {
  set block [ord::get_db_block]
  set sized 0
  for {set round 0} {$round < 3} {incr round} {
    tee -variable report -quiet {report_check_types -max_slew -violators}
    set drivers [dict create]
    foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { dict set drivers [$driver getInst] 1 }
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
            && [llength [get_lib_cells -quiet $name]] > 0 && ![string match *xp* $name]} {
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

# Split each net still over the limit, where the wire rather than the driver sets the slew: its loads go in two
# halves along the net's longer side, each behind a buffer of its own at the half's centre.
proc split_slew_nets {} {
  set split 0
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {[$net getFirstOutput] ne "NULL"} { dict set nets $net 1 }
  }
  foreach net [dict keys $nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 4} continue
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
        -buffer_name slew_split_[incr split] -net_name slew_split_net_$split
    }
  }
  puts "slew: [dict size $nets] nets split, $split buffers"
  return $split
}

remove_fillers
global_route -start_incremental

# Move each register whose clock pin reads over 50 ps of slew at SS on the extracted wires to the nearest other
# leaf of the same gated clock. In the fifth rebuild one leaf of the staging registers' gated clock ran some 90 um
# round the coefficient SRAMs to a register 18 um from its buffer, and read 60.7 ps of clock slew at TT against the
# limit of 60 (66.0 ps at SS, where every other clock pin stayed under 47 ps); routing that net again gave the same
# detour, while another leaf of the same clock stood 5 um from the register. The leaves of one gated clock come
# from one balanced tree, so the move shifts the register's clock by a few picoseconds, which the second pass sees
# on the extracted wires.
proc clock_root {net} {
  # the first cell above the net that is not a buffer or an inverter: a clock gate, or the port
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return port }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$inst getName] }
    set net [$input getNet]
  }
  return ""
}
proc clock_leaves {} {
  # nets that drive register clock pins only, with their root and driver location
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {[[$iterm getMTerm] getName] ne "CLK"} { set leaf 0; break }
      incr sinks
    }
    if {!$leaf || $sinks == 0} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net [clock_root $net] $x $y $sinks]
  }
  return $leaves
}
set clock_slew_limit 50
set clock_moved 0
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} continue
  if {[llength $leaves] == 0} { set leaves [clock_leaves] }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set root [clock_root $net]
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf other other_root x y sinks
    if {$other eq $net || $other_root ne $root || $sinks >= 12} continue
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > 30000} {
    puts [format "clock pin %s: %.1f ps, no leaf of %s within 30 um, left" [get_full_name $pin] $slew $root]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  incr clock_moved
  puts [format "clock pin %s: %.1f ps on %s, moved to %s %.1f um away" [get_full_name $pin] $slew [$net getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}
puts "clock pins moved to another leaf: $clock_moved"

size_slew_drivers
split_slew_nets

# Take hold cells off the paths that miss setup at SS, where every path through the cell keeps its hold at FF by
# 15 ps more than the cell's delay. Hold repair at the tree stage pads on placement estimates, and on the routed
# wires some of its cells hold by far more than they delay while their paths miss setup. The SRAM enables behind
# ul_hold, whose hold cells sit on the shared input net, missed by up to 99.6 ps at global route.
set shed_margin 15
set shed {}
set refused {}
for {set round 0} {$round < 60} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^(.*hold[0-9]+)/Y$} $name -> cell] && $cell ni $candidates && $cell ni $refused} {
        lappend candidates $cell
      }
    }
  }
  set best ""
  set best_surplus $shed_margin
  foreach cell $candidates {
    set path_end [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins $cell/A] \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} continue
    set arrivals {}
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      if {$name eq "$cell/A" || $name eq "$cell/Y"} {
        dict set arrivals $name [get_property $point arrival]
      }
    }
    if {[dict size $arrivals] != 2} continue
    set delay [expr {[dict get $arrivals $cell/Y] - [dict get $arrivals $cell/A]}]
    set surplus [expr {[get_property $path_end slack] - $delay}]
    if {$surplus > $best_surplus} {
      set best $cell
      set best_surplus $surplus
    }
  }
  if {$best eq ""} break
  # Bypass the cell in the database, as the resizer keeps hold cells next to port buffers and on gated paths.
  set block [ord::get_db_block]
  set inst [$block findInst $best]
  # A name that the timer gives and the database does not hold (the fourth clean rebuild stopped here on one) is
  # left alone.
  if {$inst eq "NULL"} {
    puts "hold cell $best not found in the database by that name, kept"
    lappend refused $best
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    lappend refused $best
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend shed $best
  puts [format "hold cell %s removed, hold through it %.1f ps over its delay" $best $best_surplus]
}
puts "hold cells removed from paths that miss setup: [llength $shed]; kept by the resizer: [llength $refused]"

# Repair on the routed wires. The hold margin leaves room for the flat context, where hold inside a block reads a
# few picoseconds worse. The setup margin covers the gap between this session's slack and the sign-off's on the
# wires routed after it: in one pass the sign-off read 7.2 to 38.0 ps less than the estimate in five rebuilds
# (release_slice_1 to release_slice_5), since the resizer's own new nets had no wires here. The first pass buffers;
# the second, on extracted wires, only sizes, swaps pins and Vt, and adds hold cells, whose short nets are the only
# ones it times without wires. Hold repair keeps the same setup margin, since by default it may spend setup down to
# zero on the estimate.
set eco_setup_margin 15
if {$eco_pass == 1} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $eco_setup_margin
} else {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning
}
repair_timing -hold -hold_margin 10 -setup_margin $eco_setup_margin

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
puts "\nafter the repairs, extracted wires with bare pins for new nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# The router can stop on a pin without an access point on a net that the ECO never touched (DRT-1231). A second
# detailed_route in the same session then stalls, so such a pin is kept in a file, the session ends, and the next
# attempt drops that net's wires as well.
set reroute_file $slice_build/${eco_out}_reroute.txt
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
# Route again each signal net that the source database's last detailed route left in a violation, without its
# non-default rule. On the sixth rebuild the first pass's route ended with two M3 spacing violations between the
# staging clock's root net, which it had not touched, and VSS: the net keeps the tree's double spacing, and it
# reaches the input of a level-1 clock buffer under the via stack of a VSS strap. Routed again with its rule, it
# met the same two violations for 16 iterations. A net that the ECO does not touch is otherwise never routed again.
set source_drc [dict get {6_final 5_2_route_drc.rpt 7_eco_1 7_eco_1_drc.rpt} $eco_source]
if {![file exists $slice_build/$source_drc]} {
  error "DRC report $slice_build/$source_drc of $eco_source not found"
}
set handle [open $slice_build/$source_drc]
set drc_nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  dict set drc_nets $name 1
}
close $handle
foreach name [dict keys $drc_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name of $source_drc not found"
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $net setNonDefaultRule NULL
    puts "net [$net getName] in a violation of $source_drc routed again without its rule [$rule getName]"
  } else {
    puts "net [$net getName] in a violation of $source_drc routed again"
  }
}

global_route -end_incremental

set route_log $slice_build/${eco_out}_route.log
if {[catch {tee -file $route_log [list detailed_route -output_drc $slice_build/${eco_out}_drc.rpt -droute_end_iter 24 \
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

# the violations that the route leaves, which the sign-off's DRC and routing checks judge
set handle [open $slice_build/${eco_out}_drc.rpt]
puts "violations left by the ECO's detailed route: [regexp -all {violation type:} [read $handle]]"
close $handle

# fill and connect the supplies again
filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_cell_mix "after the ECO"

write_db $slice_build/$eco_out.odb
write_def $slice_build/$eco_out.def
write_verilog $slice_build/$eco_out.v
