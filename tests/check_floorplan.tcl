proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set placed_odb [setting PLACED_ODB build/flow/3_gpl.odb]
set floorplan_odb [setting FLOORPLAN_ODB build/flow/2_floorplan.odb]
set pin_order_file [setting PIN_ORDER flow/pin_order.txt]
set flow_scripts [glob -nocomplain flow/*.tcl flow/*.mk]

set target_utilization 46.0
set utilization_tolerance 1.0
set target_aspect 1.2
set aspect_tolerance 0.01
set channel_um 30.0
set channel_tolerance_um 1.0
set chain_spread 0.10

set passed 0
set failed 0

proc verdict {item ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-18s %s" $item $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-18s %s" $item $detail]
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu}]
}

proc box_um {box} {
  return [format "(%.2f %.2f) to (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# The next scan flop that a net feeds on its SI pin, or the output port that ends the chain.
# Buffers and inverters that repair put on the net are walked through.
proc scan_successor {net} {
  if {$net eq "NULL"} { return [list none {}] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $master]} { return [list flop $inst] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]]} {
      set found [scan_successor [output_net $inst]]
      if {[lindex $found 0] ne "none"} { return $found }
    }
  }
  return [list none {}]
}

# The clock port that reaches a flop, traced back through clock gates, buffers and inverters.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} { set source [$driver findITerm A] }
    if {$source eq "NULL"} { return "" }
    set net [$source getNet]
  }
  return ""
}

# FLOORPLAN DATABASE
if {![file exists $floorplan_odb]} { error "no floorplan database at $floorplan_odb" }
if {![file exists $placed_odb]} { error "no placed database at $placed_odb" }

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan getCoreArea]
set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% at the floorplan (%.0f um2 of cells and macros over %.0f um2 of core), target %.0f%%" \
     $utilization $cell_area $core_area $target_utilization]

# PLACED DATABASE
read_db $placed_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
set same_outline [expr {[$die xMax] == [[$floorplan getDieArea] xMax] && [$die yMax] == [[$floorplan getDieArea] yMax]
                        && [$core dx] == [$floorplan_core dx] && [$core dy] == [$floorplan_core dy]}]
verdict outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect && $same_outline}] \
  [format "die %.2f x %.2f um, aspect %.3f, %s the floorplan's" [um [$die dx]] [um [$die dy]] $aspect \
     [expr {$same_outline ? "same as" : "differs from"}]]

# PINS
set signal_pins {}
set off_south {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend off_south "[$bterm getName] (unplaced)"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
      if {[$box yMin] != [$die yMin]} { lappend off_south [$bterm getName] }
      lappend signal_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
    }
  }
}
verdict pin_edge [expr {![llength $off_south] && [llength $signal_pins]}] \
  "[llength $signal_pins] signal pins on layers [dict keys $pin_layers], [llength $off_south] off the south edge [lrange $off_south 0 4]"

set expected_order {}
set order_stream [open $pin_order_file]
foreach line [split [read $order_stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend expected_order [lindex $line 0]
}
close $order_stream
set placed_order {}
foreach pin [lsort -integer -index 0 $signal_pins] { lappend placed_order [lindex $pin 1] }
set first_difference -1
for {set i 0} {$i < max([llength $placed_order], [llength $expected_order])} {incr i} {
  if {[lindex $placed_order $i] ne [lindex $expected_order $i]} {
    set first_difference $i
    break
  }
}
if {$first_difference < 0} {
  verdict pin_order 1 "[llength $placed_order] pins from west to east as in $pin_order_file"
} else {
  verdict pin_order 0 "position $first_difference from the west holds [lindex $placed_order $first_difference],\
    $pin_order_file gives [lindex $expected_order $first_difference]"
}

# MACROS
set banks {}
set mesh_macros {}
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  switch [$master getName] {
    fakeram7_256x256 { lappend banks $inst }
    fakeram7_256x32  { lappend mesh_macros $inst }
  }
}
verdict macros_inside [expr {![llength $outside] && [llength $banks] == 8 && [llength $mesh_macros] == 3}] \
  "[llength $banks] banks and [llength $mesh_macros] mesh macros, [llength $outside] outside the core $outside"

# Banks form two rows of two face-to-face pairs, west to east.
set rows {}
foreach inst $banks { dict lappend rows [[$inst getBBox] yMin] $inst }
set pairs {}
set pair_faults {}
if {[dict size $rows] != 2} { lappend pair_faults "banks stand in [dict size $rows] rows, not 2" }
dict for {y row} $rows {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  if {[llength $row] != 4} { lappend pair_faults "a row at y [format %.2f [um $y]] holds [llength $row] banks" }
  foreach {west east} $row { if {$east ne ""} { lappend pairs [list $west $east] } }
}

proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {([$pin xMin] + [$pin xMax]) / 2.0 > $middle} { incr east } else { incr west }
  }
  if {$east && !$west} { return east }
  if {$west && !$east} { return west }
  return mixed
}

set channels {}
foreach pair $pairs {
  lassign $pair west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {[$west getOrient] ne "MY"} { lappend pair_faults "[$west getName] is [$west getOrient], not MY" }
  if {[pin_side $west] ne "east"} { lappend pair_faults "[$west getName] has its pins [pin_side $west]" }
  if {[pin_side $east] ne "west"} { lappend pair_faults "[$east getName] has its pins [pin_side $east]" }
  if {abs($gap - $channel_um) > $channel_tolerance_um} {
    lappend pair_faults [format "channel of %.2f um between %s and %s" $gap [$west getName] [$east getName]]
  }
  lappend channels [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
                         [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
}
verdict bank_pairs [expr {![llength $pair_faults] && [llength $pairs] == 4}] \
  "[llength $pairs] face-to-face pairs [lrange $pair_faults 0 3]"

set south_row [expr {[dict size $rows] ? [tcl::mathfunc::min {*}[dict keys $rows]] : [$core yMax]}]
set high_mesh {}
foreach inst $mesh_macros {
  if {[[$inst getBBox] yMax] > $south_row} { lappend high_mesh [$inst getName] }
}
verdict mesh_band [expr {![llength $high_mesh] && [llength $mesh_macros] == 3}] \
  "mesh macros south of bank row S, [llength $high_mesh] above it $high_mesh"

# The channels hold the gather slices, so no placement blockage may cover more than 10% of one.
set blocked {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set covered 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} { set covered [expr {$covered + double($dx) * $dy}] }
  }
  set share [expr {$covered / (double($x1 - $x0) * ($y1 - $y0))}]
  if {$share > 0.1} { lappend blocked [format "x %.1f to %.1f um at %.0f%%" [um $x0] [um $x1] [expr {100 * $share}]] }
}
verdict channels_open [expr {![llength $blocked] && [llength $channels] == 4}] \
  "[llength $channels] channels, [llength [$block getBlockages]] blockages, [llength $blocked] channels blocked $blocked"

# SCAN CHAINS
set flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  dict set flops [$inst getName] 0
  if {![string match SDF* [$master getName]]} { incr plain_flops }
}

set lengths {}
set chain_faults {}
set unstitched {}
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend chain_faults "no port scan_in\[$chain\]"
    continue
  }
  set wanted [expr {$chain < 8 ? "clk" : "noc_clk"}]
  set step [scan_successor [$port getNet]]
  set length 0
  set last ""
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    if {[dict get $flops [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] twice"
      break
    }
    dict set flops [$inst getName] 1
    incr length
    set last $inst
    set root [clock_root $inst]
    if {$root ne $wanted} { lappend chain_faults "chain $chain holds [$inst getName] on clock '$root'" }
    set step [scan_successor [output_net $inst]]
  }
  if {$length == 0} {
    lappend unstitched $chain
  } elseif {[lindex $step 0] ne "port" || [lindex $step 1] ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain stops after $length flops without reaching scan_out\[$chain\]"
  } elseif {[string match *.meta* [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}

set core_lengths [lrange $lengths 0 7]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set missing 0
dict for {name on_chain} $flops { if {!$on_chain} { incr missing } }
if {[llength $unstitched]} {
  verdict scan_chains 0 "not stitched yet: chains $unstitched have no scan flop between scan_in and scan_out"
} else {
  set balanced [expr {$shortest > 0 && $longest <= (1.0 + $chain_spread) * $shortest}]
  verdict scan_chains [expr {$balanced && ![llength $chain_faults] && !$missing && !$plain_flops}] \
    "lengths $lengths, clk chains $shortest to $longest, $missing of [dict size $flops] flops on no chain,\
     $plain_flops without scan [lrange $chain_faults 0 3]"
}

# ROUTING LAYERS
set layer_faults {}
set signal_settings 0
foreach script $flow_scripts {
  set stream [open $script]
  set text [read $stream]
  close $stream
  foreach {command signal} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    if {$signal ne "M2-M7"} { lappend layer_faults "[file tail $script] routes signals on $signal" }
    incr signal_settings
  }
  foreach {line variable layer} [regexp -all -inline {(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??[:]?=\s*(\S+)} $text] {
    if {($variable eq "MIN_ROUTING_LAYER" && $layer ne "M2") || ($variable eq "MAX_ROUTING_LAYER" && $layer ne "M7")} {
      lappend layer_faults "[file tail $script] sets $variable to $layer"
    }
  }
}
if {!$signal_settings} { lappend layer_faults "no flow script sets the signal routing layers" }
foreach layer [dict keys $pin_layers] {
  if {$layer ni {M2 M3 M4 M5 M6 M7}} { lappend layer_faults "signal pins on $layer" }
}

# The block's supply pins are its M9 straps.
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  incr supply_pins
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  if {[lsort -unique $layers] ne "M9"} { lappend layer_faults "supply pin [$bterm getName] on [lsort -unique $layers]" }
}
if {$supply_pins < 2} { lappend layer_faults "$supply_pins supply pins" }
set supply_layers {}
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$power} {
        dict set supply_layers $layer 1
      } elseif {$layer in {M8 M9}} {
        lappend layer_faults "signal net [$net getName] has a special wire on $layer"
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} { lappend layer_faults "no supply strap on $layer" }
}
verdict routing_layers [expr {![llength $layer_faults]}] \
  "signal layers set $signal_settings times, supply straps on [lsort [dict keys $supply_layers]] [lrange $layer_faults 0 3]"

# RESERVED M7 TRACKS
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
set pitch [expr {[llength $tracks] > 1 ? [lindex $tracks 1] - [lindex $tracks 0] : 1}]
set spans {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || ![llength $tracks]} continue
  set first [expr {max(0, int(ceil(double([$box xMin] - [lindex $tracks 0]) / $pitch)))}]
  set last [expr {min([llength $tracks] - 1, int(floor(double([$box xMax] - [lindex $tracks 0]) / $pitch)))}]
  for {set i $first} {$i <= $last} {incr i} { dict lappend spans $i [list [$box yMin] [$box yMax]] }
}
set open_tracks {}
for {set i 0} {$i < [llength $tracks]} {incr i 4} {
  set track [lindex $tracks $i]
  set reach [$die yMin]
  if {[dict exists $spans $i]} {
    foreach span [lsort -integer -index 0 [dict get $spans $i]] {
      lassign $span low high
      if {$low <= $reach} { set reach [expr {max($reach, $high)}] }
    }
  }
  if {$reach < [$die yMax]} { lappend open_tracks [format %.3f [um $track]] }
}
set reserved [expr {([llength $tracks] + 3) / 4}]
verdict reserved_tracks [expr {$reserved > 0 && ![llength $open_tracks]}] \
  "$reserved of [llength $tracks] M7 tracks reserved, [llength $open_tracks] not obstructed over the die [lrange $open_tracks 0 4]"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
