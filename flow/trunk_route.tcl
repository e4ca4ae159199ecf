source flow/setup.tcl
set ::clock_tree_built 1
# The stage runs in sessions: TRUNK_STEP=access prepares the netlist and finds pin access, and
# each TRUNK_STEP=route session (TRUNK_PASS 1, 2, ...) holds every net but the trunk nets that
# break the rule and routes those again.
set step $::env(TRUNK_STEP)
if {$step ni {access route}} { error "trunk route: TRUNK_STEP is $step, not access or route" }
set pass [expr {$step eq "route" ? $::env(TRUNK_PASS) : 0}]
if {$step eq "route" && (![string is integer -strict $pass] || $pass < 1)} {
  error "trunk route: TRUNK_PASS is $pass, not a pass number from 1"
}
if {$step eq "access"} {
  # The access session reads the hold ECO's database, or the one that TRUNK_SOURCE names, such as
  # the trunk spread's 5_spread.odb (flow/trunk_spread.tcl).
  open_stage [expr {[info exists ::env(TRUNK_SOURCE)] ? $::env(TRUNK_SOURCE) : "5_hold.odb"}]
} elseif {$pass == 1} {
  open_stage 5_trunk_access.odb
} else {
  open_stage 5_trunk_pass[expr {$pass - 1}].odb
}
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
# Here every net but the trunk nets that break the rule is held: it becomes a special net, with
# each of its segments and vias copied as a special box, so that both routers read it as fixed
# metal and neither moves it. Routing obstructions then cover M2 to M5 everywhere except around
# the pins of the nets to route, so that these can leave M6 and M7 only for pin access. After the
# route the obstructions and the special boxes go again, and the held nets' own wires, which
# neither router touched, are compared with their state before.
#
# The obstructions are the same for every net, so a hole around one net's pin is open to all of
# them. Holes that overlap let a net run below M6 from one hole to the next, away from its own
# pins: with every trunk net routed at once and plain holes, 3,739 of the 3,975 holes overlapped
# another net's hole and 5,896 shapes broke the rule. The holes are therefore cut apart: between
# two pins of different nets, each hole ends short of the middle of the space between the pins,
# so that the holes of different nets don't meet. On M2, where the first pad over a pin runs, a
# cut is made only where the space between the pins leaves room for a pad on both sides.

# On M3 to M5 pin access reaches this far around a pin's bounding box, a little inside the 1 um
# that the routed audit allows, since a shape keeps its spacing to the obstruction's edge. On M2
# it reaches less far, so that the holes that stay joined there stay within the audit's 1 um of
# both pins.
set access_distance 0.95
set m2_access_distance 0.5
# Between holes of different nets: the width of the cut, and on M2 the least space between the
# pins' boxes at which a cut is made.
set cut_width 0.03
set m2_cut_space 0.1
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($access_distance * $dbu)}]
set m2_reach [expr {round($m2_access_distance * $dbu)}]
set cut [expr {round($cut_width * $dbu)}]
set m2_space [expr {round($m2_cut_space * $dbu)}]
set audit_reach $dbu
set low [[$tech findLayer M6] getNumber]

proc report_corners {title} {
  puts "\n$title"
  foreach corner {slow fast} {
    puts [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
}

# Returns the layer number of a segment, or of a via's lower metal.
proc shape_layer {shape} {
  if {![$shape isVia]} { return [[$shape getTechLayer] getNumber] }
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  return [[$via getBottomLayer] getNumber]
}

# Returns the bounding boxes {xlo ylo xhi yhi} of a net's instance pins and port pins.
proc pin_boxes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $pins
}

# Returns the number of a trunk net's shapes below M6 that lie outside every one of its pins'
# boxes grown by 1 um, as in the routed audit, or -1 for a net without wire.
proc stray_shapes {net} {
  if {[$net getWire] eq "NULL"} { return -1 }
  set pins [pin_boxes $net]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  set strays 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[shape_layer $shape] >= $::low} continue
      set near 0
      foreach pin $pins {
        lassign $pin pxlo pylo pxhi pyhi
        if {[$shape xMin] >= $pxlo - $::audit_reach && [$shape xMax] <= $pxhi + $::audit_reach
            && [$shape yMin] >= $pylo - $::audit_reach && [$shape yMax] <= $pyhi + $::audit_reach} {
          set near 1
          break
        }
      }
      if {!$near} { incr strays }
    }
  }
  return $strays
}

# TRUNK NETS
# The ECO moved every register off some former leaf drivers, which now drive nothing. They are
# removed with their nets, and so in turn is a buffer that fed only such a driver. The net that
# fed a removed buffer loses its wire, which ran to that buffer, and is routed again. Every net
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
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set feeder [$iterm getNet]
        if {[$feeder getWire] ne "NULL"} {
          odb::dbWire_destroy [$feeder getWire]
          puts "  [$feeder getName], which fed it, loses its wire"
        }
      }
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
# the held nets as signal nets. The route reads these access points (-no_pin_access), which the
# database keeps from pass to pass.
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

# NETS TO ROUTE
# A trunk net is routed again when it has no wire or a shape that breaks the rule, or when the
# pass before left a router marker on it or within the marker distance of its wire, since where
# markers crowd, the nets that hold the tracks beside them must move too. Every other trunk net
# keeps its wire and is held with the rest.
set marker_distance 1.0
set marked {}
set marker_boxes {}
if {$pass > 1} {
  set channel [open $reports/5_trunk_pass[expr {$pass - 1}]_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} { dict set marked $name 1 }
      }
    } elseif {[regexp {bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\)} $line -> x0 y0 x1 y1]} {
      set margin [expr {$marker_distance * $dbu}]
      lappend marker_boxes [list [expr {round($x0 * $dbu - $margin)}] [expr {round($y0 * $dbu - $margin)}] \
        [expr {round($x1 * $dbu + $margin)}] [expr {round($y1 * $dbu + $margin)}]]
    }
  }
  close $channel
}

# Returns 1 when a net's wire has a shape that meets one of the grown marker boxes.
proc near_marker {net} {
  if {![llength $::marker_boxes] || [$net getWire] eq "NULL"} { return 0 }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      foreach box $::marker_boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

set route_nets {}
set stray_total 0
set wireless 0
set marker_nets 0
foreach net $trunk_nets {
  set strays [stray_shapes $net]
  if {$strays} {
    lappend route_nets $net
    if {$strays > 0} { incr stray_total $strays } else { incr wireless }
  } elseif {[dict exists $marked [$net getName]] || [near_marker $net]} {
    lappend route_nets $net
    incr marker_nets
  }
}
puts "Pass $pass: [llength $route_nets] of [llength $trunk_nets] trunk nets to route\
 ($stray_total shapes below M6 away from their pins, $wireless nets without wire,\
 $marker_nets more with or beside markers of the pass before)"
set output 5_trunk_pass$pass.odb
if {![llength $route_nets]} {
  foreach inst $unconnected { odb::dbInst_destroy $inst }
  puts "Trunk route: nothing to route in pass $pass"
  close [open $reports/5_trunk_pass${pass}_drc.rpt w]
  save_stage $output
  exit 0
}

# HOLES
# Each pin of a net to route gets a hole: its bounding box grown by the access distance on M3 to
# M5, and by the M2 distance on M2. Between two pins of different nets the hole is cut along the
# axis on which the pins' boxes stand further apart, at the middle of the space between them,
# with a cut of the cut width, or of a quarter of the space where that is narrower. On M2 the cut
# is made only where the space is at least the M2 cut space.
set pins {}
foreach net $route_nets {
  foreach box [pin_boxes $net] { lappend pins [list $net {*}$box] }
}
set bucket_size [expr {2 * $reach + $cut}]
set buckets {}
foreach pin $pins {
  lassign $pin net xlo ylo xhi yhi
  for {set bx [expr {$xlo / $bucket_size}]} {$bx <= $xhi / $bucket_size} {incr bx} {
    for {set by [expr {$ylo / $bucket_size}]} {$by <= $yhi / $bucket_size} {incr by} {
      dict lappend buckets "$bx $by" $pin
    }
  }
}
set upper_holes {}
set m2_holes {}
set cuts 0
set touching 0
foreach pin $pins {
  lassign $pin net xlo ylo xhi yhi
  set upper [list [expr {$xlo - $reach}] [expr {$ylo - $reach}] [expr {$xhi + $reach}] [expr {$yhi + $reach}]]
  set lower [list [expr {$xlo - $m2_reach}] [expr {$ylo - $m2_reach}] [expr {$xhi + $m2_reach}] [expr {$yhi + $m2_reach}]]
  set seen {}
  for {set bx [expr {$xlo / $bucket_size - 1}]} {$bx <= $xhi / $bucket_size + 1} {incr bx} {
    for {set by [expr {$ylo / $bucket_size - 1}]} {$by <= $yhi / $bucket_size + 1} {incr by} {
      if {![dict exists $buckets "$bx $by"]} continue
      foreach other [dict get $buckets "$bx $by"] {
        lassign $other onet oxlo oylo oxhi oyhi
        if {$onet eq $net || [dict exists $seen $other]} continue
        dict set seen $other 1
        # Space between the boxes on each axis, and the side on which the other pin stands.
        set space_x [expr {max($oxlo - $xhi, $xlo - $oxhi)}]
        set space_y [expr {max($oylo - $yhi, $ylo - $oyhi)}]
        if {max($space_x, $space_y) > 2 * $reach + $cut} continue
        if {$space_x <= 0 && $space_y <= 0} {
          incr touching
          puts "pin boxes of [$net getName] and [$onet getName] touch at ([expr {$xlo / double($::dbu)}] [expr {$ylo / double($::dbu)}])"
          continue
        }
        set half [expr {min($cut, max($space_x, $space_y) / 2) / 2}]
        if {$space_x >= $space_y} {
          set index [expr {$oxlo >= $xhi ? 2 : 0}]
          set middle [expr {$oxlo >= $xhi ? ($xhi + $oxlo) / 2 - $half : ($oxhi + $xlo) / 2 + $half}]
          set space $space_x
        } else {
          set index [expr {$oylo >= $yhi ? 3 : 1}]
          set middle [expr {$oylo >= $yhi ? ($yhi + $oylo) / 2 - $half : ($oyhi + $ylo) / 2 + $half}]
          set space $space_y
        }
        set before [lindex $upper $index]
        if {$index >= 2} {
          lset upper $index [expr {min($before, $middle)}]
          if {$space >= $m2_space} { lset lower $index [expr {min([lindex $lower $index], $middle)}] }
        } else {
          lset upper $index [expr {max($before, $middle)}]
          if {$space >= $m2_space} { lset lower $index [expr {max([lindex $lower $index], $middle)}] }
        }
        if {[lindex $upper $index] != $before} { incr cuts }
      }
    }
  }
  lappend upper_holes $upper
  lappend m2_holes $lower
}
if {$touching} { error "trunk route: $touching pairs of pins of different nets to route touch" }
puts "Holes: [llength $upper_holes] pins of [llength $route_nets] nets, $cuts cuts between holes of different nets"

# V5 WINDOWS
# Holes that don't meet still let a net drop into another net's hole and climb out again: the
# router jogs between M6 tracks through M5 wherever a hole lies, since the trunk rule's double
# spacing leaves a trunk only one M7 track in four beside the reserved ones. In the first pass
# with holes cut apart, 635 shapes of 105 nets broke the rule that way, such as an M5 jog of
# 1.3 um by clk through the hole of a leaf buffer's input. So V5 is closed too, except for one cut
# site over each pin: the V5 cut that the net's wire had within the pin's hole, nearest the pin,
# where the held nets around it already leave room. The window around it is that cut grown by
# the cut spacing and 2 nm, which leaves no room for a second cut beside it on the next M5 or M6
# track, so no net can go down and up again through one pin's window. A pin whose net has no V5
# cut in its hole keeps its whole hole open on V5.
set v5 [$tech findLayer V5]
set v5_margin [expr {round(0.036 * $dbu)}]
set windows {}
set open_pins 0
foreach pin $pins hole $upper_holes {
  lassign $pin net xlo ylo xhi yhi
  lassign $hole hxlo hylo hxhi hyhi
  set best {}
  set best_distance {}
  if {[$net getWire] ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] vx vy
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $v5} continue
          set window [list [expr {[$box xMin] + $vx - $v5_margin}] [expr {[$box yMin] + $vy - $v5_margin}] \
            [expr {[$box xMax] + $vx + $v5_margin}] [expr {[$box yMax] + $vy + $v5_margin}]]
          lassign $window wxlo wylo wxhi wyhi
          if {$wxlo < $hxlo || $wylo < $hylo || $wxhi > $hxhi || $wyhi > $hyhi} continue
          set distance [expr {abs(($wxlo + $wxhi - $xlo - $xhi) / 2) + abs(($wylo + $wyhi - $ylo - $yhi) / 2)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $window
            set best_distance $distance
          }
        }
      }
    }
  }
  if {[llength $best]} {
    lappend windows $best
  } else {
    lappend windows $hole
    incr open_pins
  }
}
puts "V5 windows: [expr {[llength $windows] - $open_pins}] one-cut windows, $open_pins pins with the whole hole open"

# OBSTRUCTIONS
# The rest of the die is covered by rectangles from a sweep in y: between two hole edges the free
# x spans stay the same, and a span that continues across an edge stays one rectangle.
set die [$block getDieArea]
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

proc cover {holes die} {
  set xlo [$die xMin]
  set xhi [$die xMax]
  set edges [list [$die yMin] [$die yMax]]
  foreach hole $holes { lappend edges [lindex $hole 1] [lindex $hole 3] }
  set edges [lsort -integer -unique $edges]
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
  return $rectangles
}

set obstructions {}
foreach name {M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  foreach rectangle [cover [expr {$name eq "M2" ? $m2_holes : $upper_holes}] $die] {
    lassign $rectangle x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
}
foreach rectangle [cover $windows $die] {
  lassign $rectangle x0 y0 x1 y1
  if {$x1 > $x0 && $y1 > $y0} {
    lappend obstructions [odb::dbObstruction_create $block $v5 $x0 $y0 $x1 $y1]
  }
}
puts "Obstructions: [llength $obstructions] on M2 to M5 and V5 around [llength $upper_holes] pin holes"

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

set route_set {}
foreach net $route_nets { dict set route_set $net 1 }
set held {}
set detached {}
set boxes 0
foreach net [$block getNets] {
  if {[dict exists $route_set $net] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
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

# The nets to route lose their wires.
foreach net $route_nets {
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
foreach net $route_nets {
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

# The router clears most markers within its first rounds; its stubborn-tile rounds then take a
# quarter of an hour each among the held nets' boxes. A pass ends after the first of them, and the
# next pass routes the nets that kept markers afresh.
set end_iterations 9
detailed_route \
  -no_pin_access \
  -drc_report_iter_step 1 \
  -output_drc $reports/5_trunk_pass${pass}_drc.rpt \
  -droute_end_iter $end_iterations \
  -verbose 1

save_stage 5_trunk_pass${pass}_routed.odb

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
# Every trunk net is counted again with the routed audit's reach of 1 um.
set stray_nets 0
set stray_total 0
set unrouted 0
foreach net $trunk_nets {
  set strays [stray_shapes $net]
  if {$strays < 0} {
    incr unrouted
    puts "unrouted: [$net getName]"
  } elseif {$strays} {
    incr stray_nets
    incr stray_total $strays
    if {$stray_nets <= 20} { puts "strays: [$net getName] $strays" }
  }
}
puts "Trunk nets after pass $pass: $unrouted unrouted, $stray_nets with $stray_total shapes below M6 away from their pins"
set channel [open $reports/5_trunk_pass${pass}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Trunk route pass $pass: $markers DRC markers"
save_stage $output
