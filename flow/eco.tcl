source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_route.odb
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

# PARASITICS
# The routed parasitics come from flow/extract.tcl, or from sign-off's extraction of each corner
# where ECO_SPEF_SLOW and ECO_SPEF_FAST name them. Extracting here would drop the router's
# patches from the database that this stage saves.
foreach corner {slow fast} variable {ECO_SPEF_SLOW ECO_SPEF_FAST} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "ECO: $variable names no parasitics file"
  }
  read_spef -corner $corner $::env($variable)
}
report_corners "Routed timing before the ECO"

# PADDING
source flow/rule_padding.tcl

# NETLIST BEFORE REPAIR
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]

# REPAIR
# Existing cells are locked through legalization so that only new and resized cells move.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed $inst [[$inst getMaster] getName] }
}
# The incremental global route takes the global route stage's layers and adjustments. Like that
# stage it may end with congestion where it drops the trunk rule's double spacing, which the
# detailed router then resolves; without these settings it stopped with GRT-0116.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
global_route -start_incremental -allow_congestion
# Clock slew is judged at the typical corner against 60 ps. On the routed leaves that fail it the
# wire sets the slew, so the slow corner reads only about 6% more, and the ECO repairs every clock
# pin over 55 ps there. repair_design leaves clock nets alone.
source flow/clock_balance.tcl
source flow/eco_clock.tcl
repair_routed_clock_slew 55
repair_design -slew_margin 10

# Hold keeps 10 ps in hand, since hold inside the block reads a few ps worse at the top.
set hold_margin 10
repair_timing -setup -hold -hold_margin $hold_margin -verbose
# A resized cell may overlap its neighbours, so it stays free to move.
set locked {}
dict for {inst master} $placed {
  if {[[$inst getMaster] getName] eq $master} { lappend locked $inst }
}
puts "ECO: [expr {[dict size $placed] - [llength $locked]}] resized cells free to move in legalization"
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Every net whose pins changed or moved loses its wires, so that the router draws it again.
set touched 0
dict for {name names} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $names} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "ECO: wires of $touched nets removed for rerouting"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/5_eco_drc.rpt \
  -verbose 1
save_stage 5_eco.odb

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corners "Routed timing after the ECO"
