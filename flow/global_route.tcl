source flow/setup.tcl
set ::clock_tree_built 1
open_stage 4_cts.odb
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

proc report_corners {title} {
  puts "\n$title"
  foreach corner {slow fast} {
    puts [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
}

# RESERVED TRACKS
# The floorplan's rule script blocks every fourth M7 track. Routing without those obstructions
# would break the rule unseen until the audit, so their absence stops the stage.
set m7 [[ord::get_db_tech] findLayer M7]
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} { incr reserved }
}
if {$reserved == 0} { error "no M7 obstruction in the database, so the reserved tracks are open" }
puts "Reserved M7 tracks: $reserved obstructions"

# PADDING
source flow/rule_padding.tcl

# LAYERS
# The first detailed route left most of its markers on M2 and M3 around pins, so those two
# layers give up more of their tracks to the layers above.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { incr trunk_nets }
}
puts "Nets under the trunk rule: $trunk_nets"

# GLOBAL ROUTE
pin_access
# The router drops the trunk rule's double spacing where trunks meet (GRT-0273) and needs rounds of
# extra iterations for it, so congestion is allowed past ten iterations a round and read from the report.
global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion -congestion_iterations 10
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners "Timing at global route"

# REPAIR
# Setup repair runs with the test enables held at 0, as at placement, and hold repair with them
# free, so that shift paths are repaired too.
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "Timing after repair at global route"

# ANTENNAS
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  repair_antennas -iterations 5
  check_antennas -report_file $reports/grt_antennas.log
}
write_guides $build_dir/route.guide
save_stage 5_1_grt.odb

