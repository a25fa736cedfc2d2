source flow/setup.tcl
source flow/corners.tcl

# EXTRACTION
# The platform has one set of extraction rules, so one SPEF serves both corners.
read_db $build/$::env(STAGE).odb
read_physical_libraries
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(STAGE).spef
