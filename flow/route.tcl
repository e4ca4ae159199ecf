source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_1_grt.odb
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
source flow/rule_padding.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -output_maze $build_dir/maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter 30 \
  -verbose 1
save_stage 5_route.odb

# REPORTS
# The router prints the wire length by layer. What remains is the antenna check, the count of
# markers in its last DRC report and the SLVT share, which is held to 35% of the cells.
check_antennas -report_file $reports/drt_antennas.log
set channel [open $reports/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Detailed route: $markers DRC markers"

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_design_area
