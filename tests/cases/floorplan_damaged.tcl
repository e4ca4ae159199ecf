read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SWAP THE TWO WESTERNMOST PINS
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
  lappend pins [list [$box xMin] [$bterm getName] [[$box getTechLayer] getName] $center $size]
}
lassign [lsort -integer -index 0 $pins] west next
foreach {pin place} [list $west $next $next $west] {
  place_pin -pin_name [lindex $pin 1] -layer [lindex $place 2] -location [lindex $place 3] -pin_size [lindex $place 4] \
    -force_to_die_boundary
}

# TURN THE WESTERNMOST BANK BACK TO R0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { lappend banks [list [[$inst getBBox] xMin] $inst] }
}
set bank [lindex [lsort -integer -index 0 $banks] 0 1]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# BLOCK THE EASTERNMOST CHANNEL
set east_box [[lindex [lsort -integer -index 0 $banks] end 1] getBBox]
set west_box {}
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  if {[$box xMax] <= [$east_box xMin] && [$box yMin] < [$east_box yMax] && [$box yMax] > [$east_box yMin]
      && ($west_box eq {} || [$box xMax] > [$west_box xMax])} {
    set west_box $box
  }
}
odb::dbBlockage_create $block [$west_box xMax] [$east_box yMin] [$east_box xMin] [$east_box yMax]

# FREE ONE RESERVED M7 TRACK
set m7 [[ord::get_db_tech] findLayer M7]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

write_db $::env(DAMAGED_ODB)
