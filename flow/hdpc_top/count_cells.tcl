# Murun-HDPC spine cell count

source flow/hdpc_top/setup.tcl
# count the synthesised netlist unless another stage's database is named
if {[info exists ::env(TOP_DB)]} {
  read_db $::env(TOP_DB)
} else {
  read_db $build/1_synth.odb
}

# count the spine's cells by kind; the partitions are macros
set counts [dict create flops 0 buffers 0 inverters 0 ties 0 logic 0 macros 0]
set vt_counts [dict create L 0 R 0 SL 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
    dict incr counts flops
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  } elseif {[regexp {^INV} $name]} {
    dict incr counts inverters
  } elseif {[regexp {^(TAPCELL|FILLER)} $name]} {
    # taps and, on a routed database, fill are left out of the counts
    continue
  } elseif {[regexp {^TIE} $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict incr vt_counts $vt
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cells [expr {[dict get $counts flops] + [dict get $counts buffers] + [dict get $counts inverters] + [dict get $counts ties] + [dict get $counts logic]}]
puts [format "spine cells: %d, %.0f um2 without taps and fill" $cells $area]
dict for {kind count} $counts {
  puts [format "  %-10s %6d" $kind $count]
}
puts "threshold voltage:"
dict for {vt count} $vt_counts {
  puts [format "  %-10s %6d  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}
