source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_route.odb
set block [ord::get_db_block]
set reports $build_dir/reports
source flow/rule_padding.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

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
  detailed_route -output_drc $reports/5_trunk_drc.rpt -verbose 1
}
save_stage 5_trunk.odb

