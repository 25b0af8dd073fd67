# Murun-HDPC top level, parasitics

source flow/hdpc_top/setup.tcl
# the routed database before the ECO (6_final), for the ECO, or the final one (7_eco)
set extract_db [expr {[info exists ::env(TOP_EXTRACT_DB)] ? $::env(TOP_EXTRACT_DB) : "6_final"}]
read_db $build/$extract_db.odb

# extract the routed wires with the kit's rules and via resistance
source flow/hdpc_slice/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$extract_db.spef
puts "wrote $build/$extract_db.spef"
