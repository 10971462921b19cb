source $::env(PROJECT_ROOT)/flow/common.tcl

# EXTRACTION OF A FINISHED DATABASE
# For a database that no final stage extracts: B0's, written by the ECO scripts. The platform has
# one set of extraction rules, so the same SPEF serves every corner, as in flow/final.tcl.
read_db $build/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
stage_done extract
