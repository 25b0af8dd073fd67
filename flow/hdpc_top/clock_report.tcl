# Murun-HDPC top level, clock arrivals against the partitions

# read the partitions' mean insertion delay at each corner
set slice_insertion [dict create]
foreach corner {slow fast} {
  set handle [open $slice_views/hdpc_slice_$corner.latency]
  dict set slice_insertion $corner [string trim [read $handle]]
  close $handle
}

# Find the spine registers with a path to or from a partition pin: forward from the partitions' outputs and back
# from their inputs, through logic only. The scan pins and the clock are left out.
proc interface_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach {direction start_kind} {forward OUTPUT backward INPUT} {
    set nets {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getIoType] ne $start_kind} continue
        if {[regexp {^(clk|scan_|slice_id)} $pin] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend nets [$iterm getNet]
      }
    }
    set visited [dict create]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {$direction eq "forward" && ![$iterm isInputSignal]} continue
          if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
          if {[$master isSequential]} {
            if {[[$iterm getMTerm] getName] in {D QN}} { dict set found [$inst getName] 1 }
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
            if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

# the arrival of the clock's rising edge at a pin, in ps
proc clock_pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# the spine's clk registers with their arrival at each corner, in ps
proc register_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] \
      [dict map {corner time} $corners { expr {$time * 1e12} }]
  }
  return $arrivals
}

proc mean_arrival {arrivals names corner} {
  set sum 0.0
  foreach name $names { set sum [expr {$sum + [dict get $arrivals $name $corner]}] }
  return [expr {$sum / max([llength $names], 1)}]
}

# Report the spine's register arrivals against the partitions' register arrival (clock pin plus the view's mean
# insertion) at each corner.
proc report_clock_arrivals {title interface} {
  global slice_insertion
  set arrivals [register_arrivals]
  set interface [lmap name $interface { if {[dict exists $arrivals $name]} { set name } else continue }]
  puts "$title: clock arrivals, ps"
  puts [format "  spine clk registers %d, of them %d with a path to or from a partition pin" \
    [dict size $arrivals] [llength $interface]]
  foreach corner {slow fast} {
    set all [lmap {name corners} $arrivals { dict get $corners $corner }]
    set near [lmap name $interface { dict get $arrivals $name $corner }]
    set bins [dict create]
    foreach time $all { dict incr bins [expr {int($time / 20) * 20}] }
    set histogram [lmap bin [lsort -integer [dict keys $bins]] { format "%d:%d" $bin [dict get $bins $bin] }]
    set mean_near [mean_arrival $arrivals $interface $corner]
    puts [format "  %s: spine registers mean %.1f (%.1f to %.1f); interface registers mean %.1f (%.1f to %.1f)" \
      $corner [mean_arrival $arrivals [dict keys $arrivals] $corner] [tcl::mathfunc::min {*}$all] \
      [tcl::mathfunc::max {*}$all] $mean_near [tcl::mathfunc::min {*}$near] [tcl::mathfunc::max {*}$near]]
    puts "  $corner: spine registers by 20 ps bin: $histogram"
    for {set slice 0} {$slice < 8} {incr slice} {
      set pin_time [clock_pin_arrival u_slice_$slice/clk $corner]
      set registers [expr {$pin_time + [dict get $slice_insertion $corner]}]
      # The pin's rising slew: the largest over both corners for slow, the smallest for fast. The views are
      # characterised at 70 ps (SS) and 36 ps (FF) at this pin.
      set property [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]
      set slew [get_property [get_pins u_slice_$slice/clk] $property]
      puts [format "    u_slice_%d/clk %6.1f + view %5.1f = registers %6.1f; interface registers minus partition %+6.1f; slew %.1f" \
        $slice $pin_time [dict get $slice_insertion $corner] $registers [expr {$mean_near - $registers}] $slew]
    }
  }
}
