# Kit via resistance

# Give each cut layer the kit's via resistance before extraction, since the technology LEF has none.
set count 0
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
    incr count
  }
}
close $rc
if {$count == 0} {
  error "no via resistance found in $platform/setRC.tcl"
}
puts "via resistance set on $count cut layers"
