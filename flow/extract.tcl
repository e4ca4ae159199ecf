source flow/setup.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_route"}]
open_stage $stage.odb

# EXTRACTION
# The ECO reads the routed parasitics from a file. Extraction drops the router's patches from the
# database in memory, so it runs in a session of its own that writes nothing else.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
puts "wrote $build_dir/$stage.spef"
