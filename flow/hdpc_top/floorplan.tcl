# Murun-HDPC top level, floorplan

source flow/hdpc_top/setup.tcl
read_db $build/1_synth.odb
set block [ord::get_db_block]

# Keep partition origins on the grid where the top's rows and its M2 to M7 tracks repeat, so that a mirrored copy
# lands its pins on the same tracks as an unmirrored one.
set grid_x 1.728
set grid_y 8.64

# size the die from the partition outline
set slice [[ord::get_db] findMaster hdpc_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
foreach {size step} [list $slice_width $grid_x $slice_height $grid_y] {
  set steps [expr {$size / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "partition outline $slice_width x $slice_height is off the $grid_x x $grid_y grid"
  }
}

set edge $grid_x
set spine [expr {18 * $grid_x}]
set channel $grid_y
set south_strip [expr {5 * $grid_y}]
set north_strip $grid_y
set pair_pitch [expr {$slice_height + $channel}]
set die_width [expr {2 * $edge + 2 * $slice_width + $spine}]
set die_height [expr {$south_strip + 4 * $slice_height + 3 * $channel + $north_strip}]
puts [format "partition %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]
puts [format "spine %.3f um, channels %.3f um, south strip %.3f um, north strip %.3f um" \
  $spine $channel $south_strip $north_strip]

# Start the core two rows in from the die, so that the outer rails keep their vias.
set core_inset 0.54
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge $core_inset [expr {$die_width - $edge}] [expr {$die_height - $core_inset}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# place the pairs south to north, the west copy mirrored so that both face the spine
set west_x $edge
set east_x [expr {$edge + $slice_width + $spine}]
for {set pair 0} {$pair < 4} {incr pair} {
  set y [expr {$south_strip + $pair * $pair_pitch}]
  place_macro -macro_name u_slice_[expr {2 * $pair}] -location [list $west_x $y] -orientation MY
  place_macro -macro_name u_slice_[expr {2 * $pair + 1}] -location [list $east_x $y] -orientation R0
}

# check that every copy landed exactly on the grid
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  foreach {value step} [list $x $grid_x $y $grid_y] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
      error "[$inst getName] at $x $y is off the grid"
    }
  }
  $inst setPlacementStatus FIRM
  puts [format "%-10s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] $x $y]
}

# Keep rows only in the spine and the two strips. Channels between pairs stay empty, and the halo keeps cells off
# the partitions' pin edges.
set halo_x 1.08
set halo_y 1.08
set spine_left [ord::microns_to_dbu [expr {$edge + $slice_width + $halo_x}]]
set spine_right [ord::microns_to_dbu [expr {$east_x - $halo_x}]]
set south_top [ord::microns_to_dbu [expr {$south_strip - $halo_y}]]
set north_bottom [ord::microns_to_dbu [expr {$die_height - $north_strip + $halo_y}]]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
    set site [$row getSite]
    set site_width [$site getWidth]
    set sites [expr {($spine_right - $spine_left) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $spine_left $y $orient HORIZONTAL $sites $site_width
  } elseif {[$box yMax] > $south_top && [$box yMin] < $north_bottom} {
    odb::dbRow_destroy $row
    continue
  }
  incr kept
}
puts "rows: $kept"

# add taps every 25 um, and at every row end
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# place the ports by side
source flow/hdpc_top/pins.tcl

write_db $build/2_floorplan.odb
puts "floorplan written to $build/2_floorplan.odb"
