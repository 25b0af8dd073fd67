# Murun-HDPC top level, power grid

source flow/hdpc_top/setup.tcl
read_db $build/2_floorplan.odb
source flow/hdpc_top/bumps.tcl

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the stock M5 and M6 straps in the spine and strips
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps across the whole die, crossing the partitions' M6 straps, a strap of each rail every 8.1 um. The deck
# allows horizontal M7 at most 640 nm wide (M7.W.2), which 0.8 um straps broke; 0.6 um straps at this pitch keep
# the same share of M7 for power as 0.8 um every 10.8 um did.
add_pdn_stripe -grid top -layer M7 -width 0.6 -spacing 3.45 -pitch 8.1 -offset 2.0 -snap_to_grid

# M8 and M9 carry only power, a 2.0 um strap of each rail every 12.5 um. With 1.6 um straps, and 0.544 um on M7
# every 10.8 um, the top's drop was 2.19% on VSS against its 2.0% share. The M9 straps are laid so that one strap
# of each rail runs under every pad of that rail.
set mesh_width 2.0
set mesh_pitch 12.5
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m9_offset [expr {fmod($bump_x0 + $mesh_pitch / 4 - $core_left, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset \
  -starts_with POWER

# Space the V6 and V8 cuts wider than pdngen's default, which breaks the deck's via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# join the partitions' M6 supply pins to the M7 straps
define_pdn_grid -name slice -macro -cells hdpc_slice -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# check both rails; the bumps feed them from above
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $build/3_pdn_$net.rpt
}

write_db $build/3_pdn.odb
puts "power grid written to $build/3_pdn.odb"

# write the sign-off sources under the pads
write_bump_sources $build/bumps.toml
