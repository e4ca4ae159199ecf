set out $::env(DEFECT_DIR)
file mkdir $out
read_db $::env(AUDIT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Records the name that the audit must report for the defect.
proc mark {name} {
  set channel [open $::out/$::env(DEFECT).mark w]
  puts $channel $name
  close $channel
}

# Draws one segment on layer from x1 y1 to x2 y2 at the end of a net's wire.
proc add_segment {net layer x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

switch $::env(DEFECT) {
  track {
    # A signal net gets a 2 um M7 wire on the reserved track nearest the middle of the die.
    set m7 [$tech findLayer M7]
    set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
    set x [lindex $tracks [expr {[llength $tracks] / 8 * 4}]]
    set die [$block getDieArea]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} break
    }
    set dbu [$block getDbUnitsPerMicron]
    add_segment $net $m7 $x $y $x [expr {$y + 2 * $dbu}]
    puts "Defect: [$net getName] drawn on M7 at x [expr {$x / double($dbu)}] um"
    mark [$net getName]
    write_db $out/track.odb
  }
  trunk {
    # The longest M6 or M7 segment of a trunk net (one under the clock tree's non-default rule)
    # gets a 1 um M3 segment at its middle, far from any pin.
    set best {}
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M6 M7}} continue
          set length [expr {max([$shape getDX], [$shape getDY])}]
          if {$best eq "" || $length > [lindex $best 0]} {
            set best [list $length $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    if {$best eq ""} { error "no trunk net is routed on M6 or M7" }
    lassign $best length net xlo ylo xhi yhi
    set x [expr {($xlo + $xhi) / 2}]
    set y [expr {($ylo + $yhi) / 2}]
    set m3 [$tech findLayer M3]
    set dbu [$block getDbUnitsPerMicron]
    add_segment $net $m3 $x [expr {$y - $dbu / 2}] $x [expr {$y + $dbu / 2}]
    puts "Defect: [$net getName] given an M3 segment at ([expr {$x / double($dbu)}] [expr {$y / double($dbu)}]) um"
    mark "[$net getName] has M3 at ([format %.3f [expr {($x - [$m3 getWidth] / 2) / double($dbu)}]]"
    write_db $out/trunk.odb
  }
  spacing {
    # A signal net that is not a clock net gets a 1 um M6 wire beside the middle of the longest
    # horizontal M6 segment of a trunk net, one minimum spacing from its edge, where the trunk rule
    # wants two.
    set m6 [$tech findLayer M6]
    set best {}
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
          if {$best eq "" || [$shape getDX] > [lindex $best 0]} {
            set best [list [$shape getDX] $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    if {$best eq ""} { error "no trunk net is routed on M6" }
    lassign $best length net xlo ylo xhi yhi
    foreach other [$block getNets] {
      if {[$other getSigType] eq "SIGNAL" && [$other getNonDefaultRule] eq "NULL" && [$other getWire] ne "NULL"} break
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {($xlo + $xhi) / 2}]
    # The centre line lies one minimum spacing and half a minimum width above the trunk's top edge.
    set y [expr {$yhi + [$m6 getSpacing] + [$m6 getWidth] / 2}]
    add_segment $other $m6 [expr {$x - $dbu / 2}] $y [expr {$x + $dbu / 2}] $y
    puts "Defect: [$other getName] drawn on M6 at y [expr {$y / double($dbu)}] um, beside [$net getName]"
    mark "[format %.3f [expr {[$m6 getSpacing] / double($dbu)}]] um from [$other getName]"
    write_db $out/spacing.odb
  }
  padding {
    # The logic master with the most instances is listed alone, and many of its instances abut.
    # Taps, fill and decap have no signal pin, and the audit passes over them.
    set counts {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
      dict incr counts $master
    }
    set master [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set channel [open $out/padding_masters.txt w]
    puts $channel $master
    close $channel
    puts "Defect: $master listed for padding, [dict get $counts $master] instances"
    mark "($master)"
  }
}
