# Murun-HDPC top level: the partitions' input budgets as setup checks for the flow's repairs
#
# The top times each partition through its timing view, whose checks at the input pins ask only what the
# partition's own paths need; a leg outside that runs past the budget of the partition constraint set still meets
# them, and no repair shortens it. On the seventh clean rebuild the north pair's cmd inputs took 614 ps outside
# against 550 (flat slack +95 ps), behind a spine register clocked 116 ps after the partition's registers, and the
# tester's scan_in[0] took 226 ps through a 101 ps hold cell to u_slice_0 against the 160 ps that the shift budget
# leaves after the tester's 2000 ps. This script adds one more setup check at each partition input pin, an output
# delay against the partition's clock pin, so that setup repair shortens a leg over its budget and hold repair,
# which keeps setup, does not lengthen one past it:
#
#   required arrival = arrival at u_slice_N/clk + the slow view's mean insertion delay + the budget - margin
#
# The partition's reference edge is its registers' mean clock arrival, which the clock pin plus the view's
# insertion stands for. OpenSTA takes no clock uncertainty off an output delay counted from a reference pin (seen
# in this flow's reports), so the output delay is period - insertion - budget + margin.
#
# The margin is what this check read short of flat timing on the seventh clean rebuild's routed top (release_top_8
# with its extracted wires, against release_flat_7): 22 to 31 ps on the functional groups of every instance, most
# of it the reference, since the capture side takes the clock pin's early arrival (derated by 0.95) where flat
# timing takes the mean of early and late; and 36 ps on the tester's scan_in, whose shift reference is earlier
# still (flat timing leaves the gated registers out of it in shift).
#
# Flow only: sign-off reads the constraint sets unchanged, and flat timing and make budget-legs judge the legs.
# Sourced after the functional constraints and the scan_in exceptions of each repair stage; it replaces the
# setup cut through the partitions' scan_in pins with one that spares the pins that the tester's ports drive.

set leg_margin 30
set leg_scan_margin 40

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

set leg_func [leg_budget_values constraints/hdpc_slice.func.sdc]
set leg_shift [leg_budget_values constraints/hdpc_slice.shift.sdc]
set leg_handle [open $slice_views/hdpc_slice_slow.latency]
set leg_insertion [string trim [read $leg_handle]]
close $leg_handle
if {![string is double -strict $leg_insertion] || $leg_insertion <= 0} {
  error "leg_budgets: $slice_views/hdpc_slice_slow.latency holds '$leg_insertion', not a positive delay"
}
set leg_period [get_property [get_clocks clk] period]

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
if {[llength $leg_hop_pins]} {
  set_false_path -setup -through $leg_hop_pins
}

set leg_count 0
for {set slice 0} {$slice < 8} {incr slice} {
  set reference [get_pins u_slice_$slice/clk]
  foreach {group variable patterns} $leg_groups {
    if {![dict exists $leg_func $variable]} {
      error "leg_budgets: constraints/hdpc_slice.func.sdc sets no $variable"
    }
    set budget [dict get $leg_func $variable]
    set pins [get_pins [lmap pattern $patterns { string cat u_slice_$slice/ $pattern }]]
    set_output_delay -clock clk -reference_pin $reference -max -add_delay \
      [expr {$leg_period - $leg_insertion - $budget + $leg_margin}] $pins
    incr leg_count [llength $pins]
  }
  set pins {}
  foreach pin $leg_tester_pins {
    if {[string match u_slice_$slice/* [get_full_name $pin]]} { lappend pins $pin }
  }
  if {[llength $pins]} {
    if {![dict exists $leg_shift scan_in_max]} {
      error "leg_budgets: constraints/hdpc_slice.shift.sdc sets no scan_in_max"
    }
    set budget [expr {[dict get $leg_shift scan_in_max] - $leg_tester + $leg_static}]
    set_output_delay -clock clk -reference_pin $reference -max -add_delay \
      [expr {$leg_period - $leg_insertion - $budget + $leg_scan_margin}] $pins
    incr leg_count [llength $pins]
  }
}
puts [format "leg budgets: %d partition input pins held to their budgets less %d ps (scan_in %d ps) from the view's %.1f ps insertion; %d scan_in pins fed from the tester's ports, %d chain hops left cut for setup" \
  $leg_count $leg_margin $leg_scan_margin $leg_insertion [llength $leg_tester_pins] [llength $leg_hop_pins]]
