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

# TRUNK REPAIR
# The detailed router may leave a net's guides while it clears violations, so a trunk net can
# pick up lower-layer wire away from its pins. A net with a segment below M6 that lies more than
# 1 um outside every pin of its own loses its wires and is routed again, up to three times.
proc stray_trunks {} {
  set low [[[ord::get_db_tech] findLayer M6] getNumber]
  set reach [expr {[$::block getDbUnitsPerMicron]}]
  set stray {}
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] { lappend pins [$bpin getBBox] }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    set near 1
    while {$near && [$paths getNextPath $path]} {
      while {$near && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || [[$shape getTechLayer] getNumber] >= $low} continue
        set near 0
        foreach pin $pins {
          if {[$shape xMin] >= [$pin xMin] - $reach && [$shape xMax] <= [$pin xMax] + $reach
              && [$shape yMin] >= [$pin yMin] - $reach && [$shape yMax] <= [$pin yMax] + $reach} {
            set near 1
            break
          }
        }
      }
    }
    if {!$near} { lappend stray $net }
  }
  return $stray
}

for {set round 1} {$round <= 3} {incr round} {
  set stray [stray_trunks]
  puts "Trunk nets with lower-layer wire away from their pins: [llength $stray]"
  if {![llength $stray]} break
  foreach net $stray { odb::dbWire_destroy [$net getWire] }
  detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
}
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
