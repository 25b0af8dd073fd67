# Partition parasitics

set ::env(SLICE_CORNERS) {}
source [file dirname [info script]]/setup.tcl

set database $::env(SLICE_EXTRACT_DB)
read_db $slice_build/$database.odb

# extract the routed wires with the kit's rules and via resistance
source [file dirname [info script]]/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $slice_build/$database.spef
puts "wrote $slice_build/$database.spef"
