source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_eco.odb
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
# The first ECO repaired hold before its clock buffers had parasitics, so the registers that it
# moved to new leaves are judged here on the extraction of its own routing.
set spef $build_dir/5_eco.spef
if {![file exists $spef]} { error "hold ECO: no extraction at $spef" }
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corners "Timing of the first ECO's routing"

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

# HOLD REPAIR
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed $inst [[$inst getMaster] getName] }
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin 10 -verbose

set locked {}
dict for {inst master} $placed {
  if {[[$inst getMaster] getName] eq $master} { lappend locked $inst }
}
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Repair already drops the wires of the nets that it splits, so most changed nets arrive here
# without wires.
set changed 0
set touched 0
dict for {name names} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $names} continue
  incr changed
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "hold ECO: $changed nets new or changed, wires of $touched more removed for rerouting"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_hold.rpt

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/5_hold_drc.rpt \
  -verbose 1
save_stage 5_hold.odb
