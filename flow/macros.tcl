source flow/setup.tcl
open_stage 2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_first [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_first}]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# MACROS BY NAME
# A bank's number is the first number after "bank" in its instance name, and a
# mesh macro's is the last number in its name.
set banks {}
set mesh_macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256" && [string match u_line_window*u_bank* $name]} {
    regexp {bank[^0-9]*([0-9]+)} $name -> index
    lappend banks [list $index $inst]
  } elseif {$master eq "fakeram7_256x32" && [string match u_mesh_interp* $name]} {
    regexp {([0-9]+)[^0-9]*$} $name -> index
    lappend mesh_macros [list $index $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[llength $banks] != 8 || [llength $mesh_macros] != 3} {
  error "expected 8 line banks and 3 mesh macros, found [llength $banks] and [llength $mesh_macros]"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set mesh_macros [lmap entry [lsort -integer -index 0 $mesh_macros] {lindex $entry 1}]

# SNAPPING
# x goes to the site grid, apart from the back-to-back banks, which abut. y puts the macro's first pin on an M4 track, and
# every pin of the fakerams lies on the same 0.048 um grid as the first.
set pin_offsets [dict create]
foreach inst [concat [lindex $banks 0] [lindex $mesh_macros 0]] {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      dict set pin_offsets [$master getName] [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
}

proc snap_x {x} {
  set step $::site_width
  set origin [$::core xMin]
  return [expr {$origin + int(floor(double($x - $origin) / $step + 0.5)) * $step}]
}

proc snap_y {y master direction} {
  set pin [dict get $::pin_offsets [$master getName]]
  set tracks [expr {double($y + $pin - $::m4_first) / $::m4_pitch}]
  set tracks [expr {$direction eq "down" ? floor($tracks) : ceil($tracks)}]
  return [expr {$::m4_first + int($tracks) * $::m4_pitch - $pin}]
}

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro %-44s %-4s at (%.3f, %.3f)" [$inst getName] $orient \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# BANK ARRAY
# Two rows of two face-to-face pairs. The west bank of a pair is mirrored so
# that its pins face its partner's across the channel, and the pairs stand
# back to back. Row N is flush with the north core edge, row S one spine below.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set channel [um 30]
set spine [um 20]
set pair_width [expr {2 * $bank_width + $channel}]
set array_west [expr {[$core xMin] + ([$core dx] - 2 * $pair_width) / 2}]
set row_n [snap_y [expr {[$core yMax] - $bank_height}] $bank_master down]
set row_s [snap_y [expr {$row_n - $spine - $bank_height}] $bank_master down]

set channels {}
foreach {row y} [list 0 $row_s 1 $row_n] {
  set west_x [snap_x $array_west]
  foreach pair {0 1} {
    set west [lindex $banks [expr {4 * $row + 2 * $pair}]]
    set east [lindex $banks [expr {4 * $row + 2 * $pair + 1}]]
    set east_x [snap_x [expr {$west_x + $bank_width + $channel}]]
    place $west $west_x $y MY
    place $east $east_x $y R0
    lappend channels [list [expr {$west_x + $bank_width}] $y $east_x [expr {$y + $bank_height}]]
    set west_x [expr {$east_x + $bank_width}]
  }
}

# MESH MACROS
# The three stand in a row at the middle of the south band, just under bank
# row S, pins facing west towards the mesh logic. The strip left below them
# keeps room for the port registers at the pins.
set mesh_master [[lindex $mesh_macros 0] getMaster]
set mesh_width [$mesh_master getWidth]
set mesh_height [$mesh_master getHeight]
set mesh_gap [um 12]
set mesh_y [snap_y [expr {$row_s - $mesh_height}] $mesh_master down]
set group_width [expr {3 * $mesh_width + 2 * $mesh_gap}]
set mesh_west [expr {[$core xMin] + ([$core dx] - $group_width) / 2}]
set index 0
foreach inst $mesh_macros {
  place $inst [snap_x [expr {$mesh_west + $index * ($mesh_width + $mesh_gap)}]] $mesh_y R0
  incr index
}

puts [format "floorplan: south band %.3f um, spine %.3f um, bank channels %.3f um" \
  [expr {double($row_s - [$core yMin]) / $dbu}] \
  [expr {double($row_n - $row_s - $bank_height) / $dbu}] \
  [expr {double([lindex $channels 0 2] - [lindex $channels 0 0]) / $dbu}]]

# HALOS
# The bank channels stay open to placement. Soft blockages there kept the gather
# slices out of their own channels and cost 17% of wire length at global route.
set halo [um 1.08]
foreach inst [concat $banks $mesh_macros] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

save_stage 2_macros.odb
