source flow/setup.tcl
set ::clock_tree_built 1
# TRUNK SPREAD
# The sixth attempt at the trunk rule moves the cells on trunk nets before the trunks are routed
# first (flow/trunk_first.tcl). In the fifth attempt (runs/12_trunks_first.rst) the router's
# markers gathered where such cells stand under a pair of M6 supply straps, whose 0.672 um the
# V5 cut and its M6 pad must leave within the pin's 1 um, and where cells of different trunk
# nets stand side by side in the same or neighbouring rows, so that their pin holes are cut short.
#
# Here every buffer, inverter and clock gate on a trunk net must stand
#   - in a row clear of the M6 strap pairs,
#   - with its trunk pins clear of the M5 strap pairs in x,
#   - at least trunk_gap_row from any other such cell in its own row, and trunk_gap_adjacent from
#     one in a neighbouring row.
# The cells that already do stay; the others move to the nearest free sites where they do
# (flow/trunk_spread.py, which searches rows within search_rows and sites within search_um). No
# other cell moves. Every net of a moved cell loses its wire and is routed again afterwards.
# The result is written as 5_spread.odb, which the pin access session then reads.
open_stage 5_hold.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_common.tcl

set trunk_gap_row 0.6
set trunk_gap_adjacent 0.4
set search_rows 40
set search_um 12.0

lassign [clock_tree_nets] trunk_nets leaf_nets
set trunk_set {}
foreach net $trunk_nets { dict set trunk_set $net 1 }

set exchange $build_dir/trunk_spread
file mkdir $exchange
set channel [open $exchange/layout.txt w]
puts $channel "dbu $dbu gap_row [expr {round($trunk_gap_row * $dbu)}] gap_adjacent [expr {round($trunk_gap_adjacent * $dbu)}]\
 search_rows $search_rows search [expr {round($search_um * $dbu)}]"

# Rows.
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  puts $channel "row $x $y [$site getWidth] [$site getHeight] [$row getSiteCount] [$row getOrient]"
}

# Supply straps: the pairs on M6 (rows to keep clear) and on M5 (columns for the trunk pins).
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set name [[$sbox getTechLayer] getName]
      if {$name eq "M6" && [$sbox getDX] > [$sbox getDY]} {
        puts $channel "m6 [$sbox yMin] [$sbox yMax]"
      } elseif {$name eq "M5" && [$sbox getDY] > [$sbox getDX]} {
        puts $channel "m5 [$sbox xMin] [$sbox xMax]"
      }
    }
  }
}

# Blockages and macro halos are taken as occupied.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $channel "blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Cells. A movable cell is a buffer, an inverter or a clock gate with a pin on a trunk net.
set movable {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set master [$inst getMaster]
  set name [$master getName]
  set on_trunk 0
  set trunk_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $trunk_set [$iterm getNet]]} {
      set on_trunk 1
      set pin [$iterm getBBox]
      lappend trunk_pins [expr {[$pin xMin] - [$box xMin]}] [expr {[$pin xMax] - [$box xMin]}]
    }
  }
  set kind fixed
  if {$on_trunk && ([dict exists $::repeater_masters $name] || [string match ICG* $name])
      && [$inst getPlacementStatus] in {PLACED LOCKED}} {
    set kind move
    dict set movable [$inst getName] $inst
  }
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      puts $channel "blocked [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}]\
 [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]"
    }
  }
  puts $channel "$kind [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $trunk_pins"
}
close $channel
puts "Trunk spread: [llength $trunk_nets] trunk nets, [dict size $movable] cells on them may move"

# MOVES
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
exec $python flow/trunk_spread.py $exchange/layout.txt $exchange/moves.txt >@ stdout 2>@ stderr

set channel [open $exchange/moves.txt]
set moves [split [string trim [read $channel]] "\n"]
close $channel
set moved_nets {}
set count 0
set total 0
set largest 0
foreach line $moves {
  if {$line eq ""} continue
  # Cell names hold backslashes, so the line is split as text, not read as a Tcl list.
  if {![regexp {^(\S+) (-?\d+) (-?\d+) (\S+)$} $line -> name x y orient]} {
    error "trunk spread: unparsed move: $line"
  }
  if {![dict exists $movable $name]} { error "trunk spread: $name is not a movable cell" }
  set inst [dict get $movable $name]
  set box [$inst getBBox]
  set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
  set total [expr {$total + $distance}]
  set largest [expr {max($largest, $distance)}]
  set status [$inst getPlacementStatus]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set moved_nets $net 1
  }
  incr count
}
set destroyed 0
foreach net [dict keys $moved_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
puts [format "Trunk spread: %d cells moved, %.2f um on average, %.2f um at most; %d nets lose their wires" \
  $count [expr {$count ? $total / double($count) / $dbu : 0}] [expr {$largest / double($dbu)}] $destroyed]

# The moved cells must stand legally: check_placement stops the stage on an overlap or a cell off
# its sites.
check_placement -verbose
save_stage 5_spread.odb
