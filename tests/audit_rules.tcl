set database $::env(AUDIT_DB)
set padding_file $::env(PADDING_LIST)
set report_file $::env(AUDIT_REPORT)

# A shape below M6 on a trunk net counts as pin access only inside the pin's bounding box grown
# by this distance. The global router opens the lower layers to such a net only in the routing
# cell of each pin (0.57 um square), so 1 um holds every via and stub that reaches a pin.
set access_distance 1.0

set lines {}
set failures {}

proc note {text} { lappend ::lines $text }

# Every failing shape is listed, so that a planted defect can be found among real ones.
proc fail {rule text} {
  dict incr ::failures $rule
  lappend ::lines "  FAIL $text"
}

proc finish {code} {
  set channel [open $::report_file w]
  puts $channel [join $::lines "\n"]
  close $channel
  puts [join $::lines "\n"]
  exit $code
}

proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# Returns {layer xlo ylo xhi yhi} for every layer of a via placed at x y.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# Returns {layer xlo ylo xhi yhi} for a wire segment or a special box, or for each layer of a via.
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [expr {[string match *dbShape* $shape] ? [$shape getVia] : [$shape getBlockVia]}]
  }
  via_boxes $via {*}[$shape getViaXY]
}

# Calls body with layer, xlo, ylo, xhi and yhi set for every segment of a signal wire and every
# layer of its vias.
proc wire_shapes {wire body} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      foreach box [shape_boxes [odb::dbWirePathShape_shape_get $path_shape]] {
        uplevel 1 [list lassign $box layer xlo ylo xhi yhi]
        uplevel 1 $body
      }
    }
  }
}

if {[catch {
  # DATABASE
  source flow/setup.tcl
  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  note "Manufacturability audit of $database"
  note ""

  # M7 TRACKS
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} { error "M7 has no track grid" }
  set tracks [lsort -integer [$grid getGridX]]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set period [expr {4 * $pitch}]
  set half [expr {[$m7 getWidth] / 2}]

  # RULE 1, CLOCK TRUNKS
  set low [[$tech findLayer M6] getNumber]
  set high [[$tech findLayer M7] getNumber]
  note "Rule 1: clk and noc_clk nets above the leaf level on M6 and M7 only, apart from pin access"
  note "  A clock net lies above the leaf level when every pin that it drives is a buffer or inverter"
  note "  input. A net that reaches a register, a clock gate, a macro or logic is a leaf. Pin access is"
  note "  a segment or via below M6 that lies inside the bounding box of a pin of the same net (an"
  note "  instance pin or the port) grown by $access_distance um. Nothing above M7 is allowed."

  set repeater_masters {}
  foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set repeater_masters [get_name $cell] 1
    }
  }
  set upper {}
  set leaves {}
  set queue {}
  foreach name {clk noc_clk} {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock port $name is missing" }
    lappend queue [$port getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $upper $net] || [dict exists $leaves $net]} continue
    set sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [get_lib_pins -quiet $master/[[$iterm getMTerm] getName]]
      set repeater [dict exists $repeater_masters $master]
      set gate [expr {[llength $pin] && [get_property [lindex $pin 0] is_clock]
                      && ![get_property [lindex $pin 0] is_register_clock]}]
      if {!$repeater} { set sink 1 }
      if {!$repeater && !$gate} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
    dict set [expr {$sink ? "leaves" : "upper"}] $net 1
  }

  set reach [expr {round($access_distance * $dbu)}]
  set shapes 0
  set access 0
  set trunk_tracks {0 0 1 0 2 0 3 0 off 0}
  foreach net [dict keys $upper] {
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
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        fail trunk "[$net getName] carries a special wire on [[$sbox getTechLayer] getName]"
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fail trunk "[$net getName] is not routed"
      continue
    }
    wire_shapes $wire {
      incr shapes
      set number [$layer getNumber]
      if {$number >= $low && $number <= $high} {
        if {$layer eq $m7 && $yhi - $ylo > $xhi - $xlo} {
          set offset [expr {($xlo + $xhi) / 2 - $origin}]
          dict incr trunk_tracks [expr {$offset % $pitch ? "off" : $offset / $pitch % 4}]
        }
        continue
      }
      set place "[$layer getName] at ([um $xlo] [um $ylo]) ([um $xhi] [um $yhi])"
      if {$number > $high} {
        fail trunk "[$net getName] has $place"
        continue
      }
      set near 0
      foreach pin $pins {
        lassign $pin pxlo pylo pxhi pyhi
        if {$xlo >= $pxlo - $reach && $xhi <= $pxhi + $reach && $ylo >= $pylo - $reach && $yhi <= $pyhi + $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        incr access
      } else {
        fail trunk "[$net getName] has $place, away from its pins"
      }
    }
  }
  note "  [dict size $upper] nets above the leaves, [dict size $leaves] leaf nets"
  note "  $shapes shapes on the upper nets, $access of them pin access below M6"
  note "  M7 trunk segments by track index mod 4: [dict get $trunk_tracks 0] on 0, [dict get $trunk_tracks 1] on 1,\
 [dict get $trunk_tracks 2] on 2, [dict get $trunk_tracks 3] on 3, [dict get $trunk_tracks off] off the grid"
  if {![dict size $upper]} { fail trunk "no clock net lies above the leaf level, so the tree is missing" }
  note "  [expr {[dict exists $failures trunk] ? "[dict get $failures trunk] shapes break the rule" : "pass"}]"
  note ""

  # RULE 1B, TRUNK SPACING
  # A trunk net's metal on M6 and M7, wires and via pads alike, keeps the trunk rule's double
  # spacing from the metal of every other net on the same layer: signal wires and their vias,
  # special wires and their vias, and ports. The distance between two boxes is the Euclidean
  # distance between their nearest edges or corners; boxes that touch or overlap are at 0.
  set spacing [expr {2 * [[$tech findLayer M6] getSpacing]}]
  if {[[$tech findLayer M7] getSpacing] * 2 != $spacing} { error "M6 and M7 have different minimum spacings" }
  note "Rule 1b: trunk metal on M6 and M7 at least [um $spacing] um (twice the minimum spacing) from other nets' metal"
  set bin [expr {2 * $dbu}]
  set bins {}
  proc add_to_bins {key owner layer xlo ylo xhi yhi} {
    upvar 1 bins bins bin bin
    for {set bx [expr {$xlo / $bin}]} {$bx <= $xhi / $bin} {incr bx} {
      for {set by [expr {$ylo / $bin}]} {$by <= $yhi / $bin} {incr by} {
        dict lappend bins "$layer $bx $by" [list $owner $xlo $ylo $xhi $yhi]
      }
    }
  }
  set m6 [$tech findLayer M6]
  set trunk_boxes {}
  set other_boxes 0
  foreach net [$block getNets] {
    set owner [$net getId]
    set is_trunk [dict exists $upper $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      wire_shapes $wire {
        if {$layer ne $m6 && $layer ne $m7} continue
        add_to_bins bins $owner [$layer getName] $xlo $ylo $xhi $yhi
        if {$is_trunk} {
          lappend trunk_boxes [list $net [$layer getName] $xlo $ylo $xhi $yhi]
        } else {
          incr other_boxes
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach box [shape_boxes $sbox] {
          lassign $box layer xlo ylo xhi yhi
          if {$layer ne $m6 && $layer ne $m7} continue
          add_to_bins bins $owner [$layer getName] $xlo $ylo $xhi $yhi
          incr other_boxes
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne $m6 && $layer ne $m7} continue
          add_to_bins bins $owner [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr other_boxes
        }
      }
    }
  }
  set close_nets {}
  foreach trunk_box $trunk_boxes {
    lassign $trunk_box net layer xlo ylo xhi yhi
    set owner [$net getId]
    set nearest ""
    for {set bx [expr {($xlo - $spacing) / $bin}]} {$bx <= ($xhi + $spacing) / $bin} {incr bx} {
      for {set by [expr {($ylo - $spacing) / $bin}]} {$by <= ($yhi + $spacing) / $bin} {incr by} {
        if {![dict exists $bins "$layer $bx $by"]} continue
        foreach other [dict get $bins "$layer $bx $by"] {
          lassign $other other_owner oxlo oylo oxhi oyhi
          if {$other_owner == $owner} continue
          set dx [expr {max(0, $oxlo - $xhi, $xlo - $oxhi)}]
          set dy [expr {max(0, $oylo - $yhi, $ylo - $oyhi)}]
          set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
          if {$distance < $spacing && ($nearest eq "" || $distance < [lindex $nearest 0])} {
            set nearest [list $distance $other_owner]
          }
        }
      }
    }
    if {$nearest ne ""} {
      lassign $nearest distance other_owner
      dict set close_nets $net 1
      fail trunk_spacing "[$net getName] has $layer at ([um $xlo] [um $ylo]) ([um $xhi] [um $yhi]),\
 [format %.3f [expr {$distance / $dbu}]] um from [[odb::dbNet_getNet $block $other_owner] getName]"
    }
  }
  note "  [llength $trunk_boxes] trunk boxes on M6 and M7 against $other_boxes boxes of other nets"
  note "  [expr {[dict exists $failures trunk_spacing] ? "[dict get $failures trunk_spacing] trunk boxes on\
 [dict size $close_nets] nets break the rule" : "pass"}]"
  note ""

  # RULE 2, PADDING
  note "Rule 2: one free site on each side of every instance of a listed master"
  if {![file exists $padding_file]} { error "padding list $padding_file does not exist" }
  set padded {}
  set channel [open $padding_file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { dict set padded $line 1 }
  }
  close $channel
  note "  List $padding_file holds [dict size $padded] masters[expr {[dict size $padded] ? ": [dict keys $padded]" : ""}]"
  foreach name [dict keys $padded] {
    if {[[ord::get_db] findMaster $name] eq "NULL"} { fail padding "listed master $name is not in the libraries" }
  }

  # Cells with no signal pin (fill, decap, taps) are left out as neighbours, since they carry no pin to reach.
  set rows {}
  foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set checked 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $cells $i] xlo xhi inst
      if {![dict exists $padded [[$inst getMaster] getName]]} continue
      incr checked
      if {$i > 0 && [lindex $cells $i-1 1] > $xlo - $site} {
        fail padding "[$inst getName] ([[$inst getMaster] getName]) at x [um $xlo] has [[lindex $cells $i-1 2] getName] within a site on its west"
      }
      if {$i < $count - 1 && [lindex $cells $i+1 0] < $xhi + $site} {
        fail padding "[$inst getName] ([[$inst getMaster] getName]) at x [um $xlo] has [[lindex $cells $i+1 2] getName] within a site on its east"
      }
    }
  }
  note "  $checked instances checked"
  note "  [expr {[dict exists $failures padding] ? "[dict get $failures padding] sides break the rule" : "pass"}]"
  note ""

  # RULE 3, RESERVED TRACKS
  note "Rule 3: no block shape touches a reserved M7 track"
  note "  The reserved tracks are the M7 tracks of index 0 mod 4, [expr {([llength $tracks] + 3) / 4}] in all,"
  note "  from x = [um $origin] um every [um $period] um. A shape touches one when its M7 extent reaches"
  note "  the track's centre line widened by half the minimum width, [um $half] um on each side."

  # Returns the first reserved track that the span xlo to xhi touches, or nothing.
  proc reserved_hit {xlo xhi} {
    set k [expr {int(ceil(double($xlo - $::half - $::origin) / $::period))}]
    set k [expr {max($k, 0)}]
    set x [expr {$::origin + $k * $::period}]
    if {$x <= $xhi + $::half && $x <= [lindex $::tracks end]} { return $x }
    return ""
  }

  set counts {wires 0 vias 0 pins 0 straps 0 cells 0}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      wire_shapes $wire {
        if {$layer ne $m7} continue
        dict incr counts wires
        if {[set x [reserved_hit $xlo $xhi]] ne ""} {
          fail tracks "[$net getName] has an M7 shape at ([um $xlo] [um $ylo]) ([um $xhi] [um $yhi]) on the track at x [um $x]"
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach box [shape_boxes $sbox] {
          lassign $box layer xlo ylo xhi yhi
          if {$layer ne $m7} continue
          dict incr counts straps
          if {[set x [reserved_hit $xlo $xhi]] ne ""} {
            fail tracks "[$net getName] has an M7 strap or via at x [um $xlo] to [um $xhi] on the track at x [um $x]"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m7} continue
        dict incr counts pins
        if {[set x [reserved_hit [$box xMin] [$box xMax]]] ne ""} {
          fail tracks "port [$bterm getName] has an M7 pin on the track at x [um $x]"
        }
      }
    }
  }
  set m7_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
      }
      foreach box $boxes {
        if {[$box getTechLayer] eq $m7} { dict set m7_masters [$master getName] 1 }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $m7_masters [[$inst getMaster] getName]]} continue
    set shapes [odb::dbInstShapeItr 0]
    $shapes begin $inst 0
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
      dict incr counts cells
      if {[set x [reserved_hit [$shape xMin] [$shape xMax]]] ne ""} {
        fail tracks "instance [$inst getName] has M7 metal on the track at x [um $x]"
      }
    }
  }
  note "  M7 shapes checked: [dict get $counts wires] in wires and vias, [dict get $counts straps] in straps and\
 their vias, [dict get $counts pins] in ports, [dict get $counts cells] in cells"
  note "  [expr {[dict exists $failures tracks] ? "[dict get $failures tracks] shapes break the rule" : "pass"}]"
} message]} {
  note ""
  note "The audit could not run: $message"
  note "AUDIT FAIL"
  finish 2
}

note ""
if {[dict size $failures]} {
  note "AUDIT FAIL ([join [dict keys $failures] ", "])"
  finish 1
}
note "AUDIT PASS"
finish 0
