source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_INPUT)
apply_settings
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set tag rtl_eco

proc report_corners {title} {
  puts "\n$title"
  foreach corner {slow fast} {
    puts [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
}

# PARASITICS
# The signed-off database's own extraction; new and rerouted nets are estimated from the
# incremental global route.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
report_corners "Signed-off timing"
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

remove_fillers
set masters_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
global_route -start_incremental -allow_congestion

set eco_place 1
source eco/apply_patch.tcl

# LOAD SPLIT
# The signed-off extraction knows none of the loads that the patch adds to an existing net, so
# repair sees no slew on it. The core reset, its inverse and a FIFO flag gain 16 to 37 new loads
# about 75 um from their drivers, which broke the slew limit by up to 150 ps after routing, so the
# new loads of every such net with eight or more go behind a buffer at their centre.
set new_cells {}
foreach inst $added { dict set new_cells [$inst getName] 1 }
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} { set driver $inst; continue }
    if {[dict exists $new_cells [$inst getName]]} { lappend loads $iterm }
  }
  if {$driver eq "" || [dict exists $new_cells [$driver getName]] || [llength $loads] < 8} continue
  dict set split_nets [$net getName] $loads
}
set dbu [$block getDbUnitsPerMicron]
set split 0
dict for {name loads} $split_nets {
  set x 0
  set y 0
  set pins {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set x [expr {double($x) / [llength $loads] / $dbu}]
  set y [expr {double($y) / [llength $loads] / $dbu}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] \
    -load_pins $pins -location [list $x $y] -buffer_name eco_split_$split -net_name eco_split_net_$split
  set buffer NULL
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
    error "RTL ECO: no buffer inserted on $name"
  }
  $buffer setPlacementStatus PLACED
  puts [format "RTL ECO: %d new loads of %s behind %s at (%.1f, %.1f) um" [llength $loads] $name \
    [$buffer getName] {*}[lmap v [$buffer getLocation] {expr {double($v) / $dbu}}]]
  incr split
}
puts "RTL ECO: $split nets split"

# PLACEMENT
# Existing cells are locked, so only the new cells move.
proc existing {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::masters_before [$inst getName]]} { dict set found $inst [dict get $::masters_before [$inst getName]] }
  }
  return $found
}
set placed [existing]
dict for {inst master} $placed { $inst setPlacementStatus LOCKED }
detailed_placement
dict for {inst master} $placed { $inst setPlacementStatus PLACED }
report_corners "After the patch, before repair"

# REPAIR
# The signed-off database holds 5.3 ps of hold at FF, so a margin of the flow's 10 ps would buffer
# paths that the patch never reached. The margin here only covers the gap between this extraction
# and sign-off's.
set hold_margin 3
repair_design -slew_margin 10
repair_timing -setup -hold -hold_margin $hold_margin -verbose
set locked {}
dict for {inst master} [existing] {
  if {[[$inst getMaster] getName] eq $master} { lappend locked $inst }
}
puts "RTL ECO: [expr {[dict size $placed] - [llength $locked]}] resized cells free to move in legalization"
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
report_corners "After repair, before routing"

# Every net whose pins changed or moved loses its wires, so that the router draws it again.
set rerouted {}
dict for {name names} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $names} continue
  set net [$block findNet $name]
  dict set rerouted $name 1
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "RTL ECO: [dict size $rerouted] nets new or changed, to be routed"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_$tag.rpt
save_stage ${tag}_placed.odb
