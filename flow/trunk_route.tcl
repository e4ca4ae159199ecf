source flow/setup.tcl
set ::clock_tree_built 1
# The stage runs in two sessions: TRUNK_STEP=access prepares the netlist and finds pin access,
# and TRUNK_STEP=route holds the other nets and routes the trunks.
set step $::env(TRUNK_STEP)
if {$step ni {access route}} { error "trunk route: TRUNK_STEP is $step, not access or route" }
open_stage [expr {$step eq "access" ? "5_hold.odb" : "5_trunk_access.odb"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $build_dir/reports
file mkdir $reports
source flow/clock_common.tcl

# TRUNK ROUTE
# The trunk rule holds every clock net above the leaf level to M6 and M7, apart from pin access,
# at minimum width with double spacing. In the full route the detailed router leaves a net's
# guides freely while it clears violations, so trunk nets pick up M5 jogs and lower-layer detours,
# and global routing drops the double spacing where it is short of room (GRT-0273). Rerouting
# those nets among the others, which the router may also move, did not converge.
#
# Here every other routed net is held: it becomes a special net, with each of its segments and
# vias copied as a special box, so that both routers read it as fixed metal and neither moves it.
# Routing obstructions then cover M2 to M5 everywhere except around the trunk nets' pins, so that
# the trunk nets, the only nets left to route, can leave M6 and M7 only for pin access. After the
# route the obstructions and the special boxes go again, and the held nets' own wires, which
# neither router touched, are compared with their state before.

# Pin access reaches this far around a pin's bounding box, a little inside the 1 um that the
# routed audit allows, since a shape keeps its spacing to the obstruction's edge.
set access_distance 0.95
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($access_distance * $dbu)}]

proc report_corners {title} {
  puts "\n$title"
  foreach corner {slow fast} {
    puts [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
}

# TRUNK NETS
# The ECO moved every register off some former leaf drivers, which now drive nothing. They are
# removed with their nets, and so in turn is a buffer that fed only such a driver. Every net
# above the leaves then gets the trunk rule, which global routing had dropped on some of them.
lassign [clock_tree_nets] upper_nets leaf_nets
set removed 0
set unconnected {}
set trunk_nets $upper_nets
while 1 {
  set kept {}
  set dropped 0
  foreach net $trunk_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} {
      lappend kept $net
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "trunk route: [$net getName] has neither driver nor load" }
    set inst [$driver getInst]
    if {![dict exists $::buffer_masters [[$inst getMaster] getName]]} {
      error "trunk route: [$net getName] drives nothing, and its driver [$inst getName] is no buffer"
    }
    puts "removed [$inst getName] ([[$inst getMaster] getName]), whose net [$net getName] drives nothing"
    # The instance stays in place, unconnected, until the route is written back: the detailed
    # router crashed in its write-back of pin access (dbITerm::setAccessPoint) when such an
    # instance was destroyed before the route.
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { $iterm disconnect }
    }
    lappend unconnected $inst
    odb::dbNet_destroy $net
    incr removed
    incr dropped
  }
  set trunk_nets $kept
  if {!$dropped} break
}
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} { error "trunk route: the clock_trunk rule is missing" }
set ruled 0
foreach net $trunk_nets {
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $trunk_rule
    incr ruled
  }
}
puts "Trunk nets: [llength $trunk_nets] above [llength $leaf_nets] leaf nets;\
 $removed without loads removed, trunk rule set again on $ruled"

# PIN ACCESS
# Pin access runs in a session of its own, with every net still a signal net, and is saved with
# the database. With the held nets special, its write-back of access points crashed
# (dbITerm::setAccessPoint), and run in the same session as the route, it left the router with
# the held nets as signal nets. The route reads these access points (-no_pin_access).
source flow/rule_padding.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
if {$step eq "access"} {
  pin_access
  save_stage 5_trunk_access.odb
  exit 0
}
# The buffers that the first session disconnected are removed once the route is written back.
foreach inst [$block getInsts] {
  if {![dict exists $::buffer_masters [[$inst getMaster] getName]]} continue
  set connected 0
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} { set connected 1 }
  }
  if {!$connected} { lappend unconnected $inst }
}
puts "Disconnected buffers to remove after the route: [llength $unconnected]"

# OBSTRUCTIONS
# The holes are the trunk pins' boxes grown by the access distance. The rest of the core area is
# covered on M2 to M5 by rectangles from a sweep in y: between two hole edges the free x spans
# stay the same, and a span that continues across an edge stays one rectangle.
set holes {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend holes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend holes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
}
set die [$block getDieArea]
set xlo [$die xMin]
set xhi [$die xMax]
set edges [list [$die yMin] [$die yMax]]
foreach hole $holes { lappend edges [lindex $hole 1] [lindex $hole 3] }
set edges [lsort -integer -unique $edges]

proc free_spans {active xlo xhi} {
  set spans {}
  set cursor $xlo
  foreach interval [lsort -integer -index 0 $active] {
    lassign $interval a b
    if {$a > $cursor} { lappend spans "[expr {max($cursor, $xlo)}] [expr {min($a, $xhi)}]" }
    if {$b > $cursor} { set cursor $b }
  }
  if {$cursor < $xhi} { lappend spans "$cursor $xhi" }
  return $spans
}

set rectangles {}
set open {}
set holes_by_low [lsort -integer -index 1 $holes]
set next 0
set active {}
foreach y [lrange $edges 0 end-1] y_next [lrange $edges 1 end] {
  while {$next < [llength $holes_by_low] && [lindex $holes_by_low $next 1] <= $y} {
    lappend active [lindex $holes_by_low $next]
    incr next
  }
  set still {}
  foreach hole $active {
    if {[lindex $hole 3] > $y} { lappend still $hole }
  }
  set active $still
  set intervals {}
  foreach hole $active { lappend intervals [list [lindex $hole 0] [lindex $hole 2]] }
  set spans {}
  foreach span [free_spans $intervals $xlo $xhi] { dict set spans $span 1 }
  dict for {span start} $open {
    if {![dict exists $spans $span]} {
      lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $y]
      dict unset open $span
    }
  }
  foreach span [dict keys $spans] {
    if {![dict exists $open $span]} { dict set open $span $y }
  }
}
dict for {span start} $open {
  lappend rectangles [list [lindex $span 0] $start [lindex $span 1] [$die yMax]]
}
set obstructions {}
foreach name {M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
}
puts "Obstructions: [llength $obstructions] on M2 to M5 around [llength $holes] pin holes"

# HELD NETS
# A held net's wire length and shape count are taken before and after, and must match.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  set count 0
  set sum 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      incr count
      set sum [expr {($sum + 3 * [$shape xMin] + 5 * [$shape yMin] + 7 * [$shape xMax] + 11 * [$shape yMax]) % 1000000007}]
    }
  }
  return "$count shapes, checksum $sum"
}

set trunk_set {}
foreach net $trunk_nets { dict set trunk_set $net 1 }
set held {}
set detached {}
set boxes 0
foreach net [$block getNets] {
  if {[dict exists $trunk_set $net] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set held $net [wire_signature $net]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  $net setSpecial
  # The detailed router reads any guides that a net still has, special or not.
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  # Its write-back drops the wire of every special net, so the wire is detached from the net
  # until the route is done.
  set wire [$net getWire]
  $wire detach
  dict set detached $net $wire
}
puts "Held nets: [dict size $held], $boxes special boxes"

# Every trunk net loses its wires and is routed again.
foreach net $trunk_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# ROUTE
if {[info exists ::env(TRUNK_DRY)]} { puts "dry run ends before the route"; exit 0 }
# The held nets fill M6 and M7 in places, so the global router needs rounds of extra iterations.
# Ten a round, as in the full route, and the congestion report says what is left.
global_route -congestion_report_file $reports/congestion_trunk.rpt -verbose -allow_congestion \
  -congestion_iterations 10

# Global routing leaves a trunk net whose pins all lie in one routing cell with guides that miss
# its pins (DRT-0222), so such a pin gets guides of its own on M1 to M6 over its routing cell.
set gcells [$block getGCellGrid]
set grid_x [lsort -integer [$gcells getGridX]]
set grid_y [lsort -integer [$gcells getGridY]]
proc cell_span {grid value} {
  set low [lindex $grid 0]
  foreach edge $grid {
    if {$edge > $value} { return [list $low $edge] }
    set low $edge
  }
  return [list $low [expr {$low + ([lindex $grid end] - [lindex $grid end-1])}]]
}
set covered_pins 0
foreach net $trunk_nets {
  set guides [$net getGuides]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] { dict set pin_layers [[$geometry getTechLayer] getName] 1 }
    }
    set seen 0
    foreach guide $guides {
      set area [$guide getBox]
      if {[dict exists $pin_layers [[$guide getLayer] getName]] && [$area xMin] <= [$box xMax]
          && [$area xMax] >= [$box xMin] && [$area yMin] <= [$box yMax] && [$area yMax] >= [$box yMin]} {
        set seen 1
        break
      }
    }
    if {$seen} continue
    lassign [cell_span $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]] x0 x1
    lassign [cell_span $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]] y0 y1
    puts "guides added at [$iterm getInst] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]\
 ([llength $guides] guides before)"
    foreach name {M1 M2 M3 M4 M5 M6} {
      odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $name] [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr covered_pins
  }
}
puts "Trunk pins given guides of their own: $covered_pins"

detailed_route \
  -no_pin_access \
  -output_drc $reports/5_trunk_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1

save_stage 5_trunk_routed.odb

# RESTORE
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
set changed 0
dict for {net signature} $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} { error "trunk route: held net [$net getName] was given a wire" }
  [dict get $detached $net] attach $net
  if {[wire_signature $net] ne $signature} {
    incr changed
    if {$changed <= 10} { puts "held net [$net getName] changed: $signature -> [wire_signature $net]" }
  }
}
if {$changed} { error "trunk route: $changed held nets changed their wires" }
puts "Held nets restored unchanged: [dict size $held]"
foreach inst $unconnected { odb::dbInst_destroy $inst }

# REPORTS
# Returns the layer number of a segment, or of a via's lower metal.
proc shape_layer {shape} {
  if {![$shape isVia]} { return [[$shape getTechLayer] getNumber] }
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  return [[$via getBottomLayer] getNumber]
}

# A trunk shape below M6 counts as pin access only inside a pin's box grown by 1 um, as in the
# routed audit.
set low [[$tech findLayer M6] getNumber]
set audit_reach $dbu
set stray_nets 0
set stray_shapes 0
set unrouted 0
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { lappend pins [$bpin getBBox] }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  set strays 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[shape_layer $shape] >= $low} continue
      set near 0
      foreach pin $pins {
        if {[$shape xMin] >= [$pin xMin] - $audit_reach && [$shape xMax] <= [$pin xMax] + $audit_reach
            && [$shape yMin] >= [$pin yMin] - $audit_reach && [$shape yMax] <= [$pin yMax] + $audit_reach} {
          set near 1
          break
        }
      }
      if {!$near} { incr strays }
    }
  }
  if {$strays} {
    incr stray_nets
    incr stray_shapes $strays
  }
}
puts "Trunk nets after the route: $unrouted unrouted, $stray_nets with $stray_shapes shapes below M6 away from their pins"
set channel [open $reports/5_trunk_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Trunk route: $markers DRC markers"
save_stage 5_trunk.odb
