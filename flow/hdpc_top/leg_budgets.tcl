# Murun-HDPC top level: the partitions' input budgets as setup checks for the flow's repairs
#
# The top times each partition through its timing view, whose checks at the input pins ask only what the
# partition's own paths need; a leg outside that runs past the budget of the partition constraint set still meets
# them, and no repair shortens it. On the seventh clean rebuild the north pair's cmd inputs took 614 ps outside
# against 550 (flat slack +95 ps), behind a spine register clocked 116 ps after the partition's registers, and the
# tester's scan_in[0] took 226 ps through a 101 ps hold cell to u_slice_0 against the 160 ps that the shift budget
# leaves after the tester's 2000 ps. This script tightens the setup check at each partition input pin to the
# budget, so that setup repair shortens a leg over its budget and hold repair, which keeps setup, does not
# lengthen one past it:
#
#   required arrival = arrival at u_slice_N/clk + the slow view's mean insertion delay + the budget - margin
#
# The partition's reference edge is its registers' mean clock arrival, which the clock pin plus the view's
# insertion stands for.
#
# The check is a set_max_delay to the pin. An output delay at the pin would end paths there and drop the view's
# own setup and hold checks (the eighth clean rebuild's top, built so, missed hold at the partitions' inputs);
# a path delay keeps the view's hold check and replaces its setup check with
#
#   required = max delay + capture clock arrival at u_slice_N/clk (with reconvergence credit) - view setup time
#
# with no clock uncertainty taken off. The view's setup time differs from pin to pin (it is the partition's inside
# path less its clock insertion, about -175 ps on cmd), so each pin's max delay is set from the setup time that
# the timer reads on its worst path: max delay = insertion + budget - margin + setup time. A pin whose check by
# its view is already tighter than its budget keeps that check: its max delay is lowered to give the required
# time of the view's own check. The setup times are read when this script is sourced, so a stage's repairs that
# change the slew at a pin move its check by the change in setup time only.
#
# The margins come from the eighth clean rebuild's routed top (release_top_9 with its extracted wires, against the
# legs of release_flat_8): with no margin this check read each functional group's longest leg 5 to 13.5 ps longer
# than flat timing on every instance, save the reset input of four instances, 1.6 ps shorter; and the tester's
# scan_in into u_slice_0 21.1 ps longer, counted in shift from the tester's 2000 ps. The functional inputs keep a
# margin of 5 ps. scan_in takes -16 ps, which leaves its check about 5 ps inside the flat budget rather than 26:
# that leg has a narrow window, since hold at FF asks the top for up to 17 ps more than the input buffer gives
# (release_top_9's tree routed with these checks), and the ECOs' delay cells want three times their delay in
# setup slack.
#
# Flow only, and only with TOP_LEG_BUDGETS=1: sign-off reads the constraint sets unchanged, and flat timing and
# make budget-legs judge the legs. Sourced after the functional constraints and the scan_in exceptions of each
# repair stage; it cuts setup through the chain hops between partitions and spares the scan_in pins that the
# tester's ports drive. leg_margin and leg_scan_margin may be set before sourcing.

if {![info exists leg_margin]} { set leg_margin 5 }
if {![info exists leg_scan_margin]} { set leg_scan_margin -16 }

# the partition's budgets, as numbers in its constraint sets
proc leg_budget_values {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set values [dict create]
  foreach {line name value} [regexp -all -inline -line {^set (\w+) (-?[\d.]+)\s*$} $text] {
    dict set values $name $value
  }
  return $values
}

# the maximum input delay that a constraint set gives a group of ports, as 'set_input_delay ... -max N $group'
proc leg_port_delay {path group} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set_input_delay \\S+ -max (\[\\d.\]+) \\\$$group\\s*\$" $text -> value]} {
    error "leg_budgets: $path gives \$$group no maximum input delay"
  }
  return $value
}

# the worst setup path end into each of a list of pins, as a dict from pin name to path end, in one search (a
# search of its own for each pin took over a second a pin on the routed top); pins where no constrained path ends
# are left out
proc leg_path_ends {pins} {
  set ends [dict create]
  if {![llength $pins]} { return $ends }
  foreach end [find_timing_paths -to $pins -path_delay max -group_path_count [expr {2 * [llength $pins]}] \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_unconstrained]} continue
    set name [get_full_name [$end pin]]
    if {![dict exists $ends $name]} { dict set ends $name $end }
  }
  return $ends
}

set leg_func [leg_budget_values constraints/hdpc_slice.func.sdc]
set leg_shift [leg_budget_values constraints/hdpc_slice.shift.sdc]
set leg_handle [open $slice_views/hdpc_slice_slow.latency]
set leg_insertion [string trim [read $leg_handle]]
close $leg_handle
if {![string is double -strict $leg_insertion] || $leg_insertion <= 0} {
  error "leg_budgets: $slice_views/hdpc_slice_slow.latency holds '$leg_insertion', not a positive delay"
}

# The tester's scan inputs: in shift the budget counts from the tester's input delay, in func the port has its
# own; the top's wire from the port to the partition pin gets what the shift budget leaves after the tester.
set leg_tester [leg_port_delay constraints/hdpc_top.shift.sdc core_scan_inputs]
set leg_static [leg_port_delay constraints/hdpc_top.func.sdc core_scan_inputs]

# the input groups of the partition constraint set and their budget variables
set leg_groups {
  cmd cmd_in_max {cmd_valid cmd_op[*] cmd_row[*]}
  mul mul_in_max {mul_data[*] mul_valid}
  ld load_in_max {ld_valid ld_row[*] ld_sel[*] ld_data[*]}
  ul_in unload_in_max {ul_req ul_row[*] ul_chunk[*] ul_hold}
  rst reset_in_max {rst_n}
}

# The scan_in pins fed from the tester's ports keep their setup check; the chain hops between partitions and from
# the spine have 10 ns in shift and stay cut for setup, as before.
set leg_tester_pins {}
set leg_hop_pins {}
foreach pin [get_pins {u_slice_*/scan_in[*]}] {
  set from_port 0
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property -quiet $start direction] eq "input" && ![string match */* [get_full_name $start]]} {
      set from_port 1
    }
  }
  if {$from_port} { lappend leg_tester_pins $pin } else { lappend leg_hop_pins $pin }
}
unset_path_exceptions -through [get_pins {u_slice_*/scan_in[*]}]
if {[llength $leg_hop_pins]} {
  set_false_path -setup -through $leg_hop_pins
}

# {pin budget margin} for every partition input pin held to a budget
set leg_targets {}
for {set slice 0} {$slice < 8} {incr slice} {
  foreach {group variable patterns} $leg_groups {
    if {![dict exists $leg_func $variable]} {
      error "leg_budgets: constraints/hdpc_slice.func.sdc sets no $variable"
    }
    set budget [dict get $leg_func $variable]
    foreach pin [get_pins [lmap pattern $patterns { string cat u_slice_$slice/ $pattern }]] {
      lappend leg_targets [list $pin $budget $leg_margin]
    }
  }
}
if {![dict exists $leg_shift scan_in_max]} {
  error "leg_budgets: constraints/hdpc_slice.shift.sdc sets no scan_in_max"
}
foreach pin $leg_tester_pins {
  lappend leg_targets [list $pin [expr {[dict get $leg_shift scan_in_max] - $leg_tester + $leg_static}] $leg_scan_margin]
}

# Read each pin's view setup time and the required time of the view's own check, then set the max delay.
set leg_count 0
set leg_view_held 0
set leg_unconstrained 0
set leg_ends [leg_path_ends [lmap target $leg_targets { lindex $target 0 }]]
set leg_plain {}
foreach target $leg_targets {
  lassign $target pin budget margin
  set name [get_full_name $pin]
  if {![dict exists $leg_ends $name]} {
    incr leg_unconstrained
    continue
  }
  set end [dict get $leg_ends $name]
  # the timer's times are in seconds; the budgets in ps
  set setup [expr {[$end margin] * 1e12}]
  set plain [expr {[$end data_required_time] * 1e12}]
  set delay [expr {$leg_insertion + $budget - $margin + $setup}]
  lappend leg_plain [list $pin $plain $delay]
}
foreach row $leg_plain {
  lassign $row pin plain delay
  set_max_delay $delay -to $pin
  incr leg_count
}
set leg_ends [leg_path_ends [lmap row $leg_plain { lindex $row 0 }]]
foreach row $leg_plain {
  lassign $row pin plain delay
  set name [get_full_name $pin]
  if {![dict exists $leg_ends $name]} {
    error "leg_budgets: no setup path ends at $name once its max delay is set"
  }
  set required [expr {[[dict get $leg_ends $name] data_required_time] * 1e12}]
  if {$required > $plain} {
    set_max_delay [expr {$delay - ($required - $plain)}] -to $pin
    incr leg_view_held
  }
}
puts [format "leg budgets: %d partition input pins held to their budgets less margins of %d ps (scan_in %d ps) from the view's %.1f ps insertion, %d of them to their views' own tighter check; %d without a timed path; %d scan_in pins fed from the tester's ports, %d chain hops left cut for setup" \
  $leg_count $leg_margin $leg_scan_margin $leg_insertion $leg_view_held $leg_unconstrained [llength $leg_tester_pins] [llength $leg_hop_pins]]
