source flow/setup.tcl
set ::clock_tree_built 1
open_stage rtl_eco.odb
set block [ord::get_db_block]
set reports $build_dir/reports
set tag rtl_eco_fix

proc report_corners {title} {
  puts "\n$title"
  foreach corner {slow fast} {
    puts [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
}

# PARASITICS
# Placement timed the new nets without wires, and the nets that gained loads with the wires of
# the signed-off extraction, so the new register inputs are repaired here on the extraction of
# the ECO's own routing.
set spef $build_dir/rtl_eco.spef
if {![file exists $spef]} { error "RTL ECO repair: no extraction at $spef" }
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corners "Timing of the ECO's routing"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators -corner slow
source flow/rule_padding.tcl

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
# The new buffers and resized cells lost about 14 ps of setup once routed in the trial on the
# hold ECO's database, so setup is repaired to 25 ps. The signed-off paths hold 10.4 ps here, and
# those below 25 ps may be resized too, mostly by a change of threshold voltage, which keeps the
# footprint. Hold is repaired to 5 ps, just below the signed-off database's 5.3 ps at FF, so only
# the paths that the ECO made get hold cells. Existing buffers stay. Wire repair took a hold cell
# (HB1xp67) for a 120 um net, which broke the slew limit after routing, so the hold cells serve
# hold repair only.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed $inst [[$inst getMaster] getName] }
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
global_route -start_incremental -allow_congestion
set_dont_use [get_lib_cells HB*]
repair_design -slew_margin 10
unset_dont_use [get_lib_cells HB*]
repair_timing -setup -hold -setup_margin 25 -hold_margin 5 -skip_buffer_removal -skip_gate_cloning -verbose

set locked {}
dict for {inst master} $placed {
  if {[[$inst getMaster] getName] eq $master} { lappend locked $inst }
}
puts "RTL ECO repair: [expr {[dict size $placed] - [llength $locked]}] resized cells free to move in legalization"
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
report_corners "After repair, before routing"

set rerouted 0
dict for {name names} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $names} continue
  set net [$block findNet $name]
  incr rerouted
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "RTL ECO repair: $rerouted nets new or changed, to be routed"

# The first route ended with M2 shorts between new and existing nets among the packed new cells,
# which its last rounds could not clear. Every signal net that its markers name loses its wire
# too, so that global routing gives it new guides. Clock nets keep theirs.
set route_report $reports/rtl_eco_drc.rpt
if {![file exists $route_report]} { error "RTL ECO repair: no router report at $route_report" }
set channel [open $route_report]
set marked {}
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source [split [string trim $sources] " "] {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "RTL ECO repair: a marker names $name, which is no net" }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set marked $name 1
    }
  }
}
close $channel
puts "RTL ECO repair: [dict size $marked] more nets named by the first route's markers, to be routed"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_$tag.rpt

# Incremental global routing guides only the nets whose pins changed, and the detailed router
# routes no net without guides: 99 of the 251 nets without a wire were left open so. A full global
# route passes over every net that has a wire and guides the rest.
global_route -allow_congestion -congestion_report_file $reports/congestion_${tag}_full.rpt
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr open_nets
  if {![llength [$net getGuides]]} { error "RTL ECO repair: [$net getName] has neither wire nor guides" }
}
puts "RTL ECO repair: $open_nets nets without wire, each with guides"
save_stage ${tag}_placed.odb
