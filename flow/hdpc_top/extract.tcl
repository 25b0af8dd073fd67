# Murun-HDPC top level, parasitics

source flow/hdpc_top/setup.tcl
read_db $build/6_final.odb

# extract the routed wires with the kit's rules and via resistance
source flow/hdpc_slice/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
puts "wrote $build/6_final.spef"
