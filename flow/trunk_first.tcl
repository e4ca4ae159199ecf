source flow/setup.tcl
set ::clock_tree_built 1
# TRUNKS FIRST
# The trunk nets are routed before the signal nets around them, in two sessions on the placement
# and netlist of the hold ECO, with the cells on trunk nets spread by flow/trunk_spread.tcl, after
# the pin access session of flow/trunk_route.tcl (TRUNK_STEP=access):
#   TRUNK_STEP=access  pin access alone on ${stage}.odb, for a later local pass (TRUNK_INPUT).
#   TRUNK_STEP=trunks  every trunk net is routed on a die without signal wires: the signal nets'
#                      wires are set aside and the nets made special, so that neither router
#                      touches them, and M2 to M4 are closed except for pin holes cut apart
#                      between nets, and M5, by a fence of minimum-width wires, except for a
#                      window around one cut site a pin.
#                      Afterwards the signal wires come back as they were, and the trunk wires
#                      overlap some of them.
#   TRUNK_STEP=local   as trunks, but on the hold ECO's routed database (runs/15_local_trunks.rst):
#                      only the trunk nets that break the rule are routed again, the others are
#                      held as fixed metal, and the signal nets are set aside as above.
#                      TRUNK_STAGE=5_local names the databases of this and the later steps.
#   TRUNK_STEP=signals the trunk nets are held as fixed metal, with a ring of minimum-width wires
#                      one minimum spacing wide around their metal on M6 and M7, which keeps the
#                      trunk rule's double spacing; the signal nets whose wires meet a trunk shape
#                      or its ring lose their wires and are routed again around the trunks.
#   TRUNK_STEP=repair  every net is an ordinary net again, and the detailed router repairs the
#                      markers that the signal session left against the held trunks, where it
#                      may move trunk wires too; the shapes below M6 that this costs are counted.
#   TRUNK_STEP=settle  as signals, on the signal session's database, but without the ring: the
#                      signal nets that the signal session's markers name lose their wires and are
#                      routed again around the held trunks, and every other wire stays.
#   TRUNK_STEP=hold    hold repair on the settled database with its own extraction
#                      (${stage}_settled.spef from flow/extract.tcl), as flow/eco_hold.tcl does it,
#                      and the new and changed nets routed around the held trunks as in settle.
#   TRUNK_STEP=space   on the hold step's database, or the one that TRUNK_SPACE_INPUT names: the
#                      signal nets that the routed audit's trunk spacing rule (1b) names beside a
#                      trunk (TRUNK_SPACE_AUDIT, the audit's report), or without it those whose
#                      wires meet trunk metal or its double spacing, lose their wires and are
#                      routed again around the held trunks, with the ring of the signal session
#                      around the trunk metal near them only.
# The earlier attempts routed the trunk nets among the signal wires, which left them too little
# room on M6 and M7 and in the pin holes (runs/11_trunk_holes.rst). The fifth attempt
# (runs/12_trunks_first.rst) closed M5 by obstructions: its trunk session left router markers,
# concentrated on the clock nets of the FIFO entries in the south rows, and its signal session
# stopped in its third round on a scan input without an access point (DRT-1231). The sixth
# (runs/13_trunk_spread.rst) spreads the cells first and closes M5 by the fence.
set step $::env(TRUNK_STEP)
if {$step ni {access trunks local signals repair settle hold space}} {
  error "trunks first: TRUNK_STEP is $step, not access, trunks, local, signals, repair, settle, hold or space"
}
set stage [expr {[info exists ::env(TRUNK_STAGE)] ? $::env(TRUNK_STAGE) : "5_first"}]
# PIN ACCESS
# A later local pass starts from the signal session's database, whose access points were made
# while the trunk pins were disconnected. The local step runs the router without its own pin
# access, which then found the load pins outside the guides (DRT-0218), and the router's own pin
# access crashed in its write-back (runs/15_local_trunks.rst), so pin access runs here first, in a
# session of its own, with every net ordinary.
if {$step eq "access"} {
  open_stage $stage.odb
  pin_access
  save_stage ${stage}_access.odb
  exit 0
}
# The local step reads the hold ECO's database, or the one that TRUNK_INPUT names.
set local_input [expr {[info exists ::env(TRUNK_INPUT)] && $::env(TRUNK_INPUT) ne "" ? $::env(TRUNK_INPUT) : "5_hold.odb"}]
open_stage [dict get [list trunks 5_trunk_access.odb local $local_input signals ${stage}_trunks.odb \
  repair $stage.odb settle $stage.odb hold ${stage}_settled.odb \
  space [expr {[info exists ::env(TRUNK_SPACE_INPUT)] ? $::env(TRUNK_SPACE_INPUT) : "${stage}_hold.odb"}]] $step]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $build_dir/reports
file mkdir $reports
source flow/clock_common.tcl
source flow/rule_padding.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

set dbu [$block getDbUnitsPerMicron]
set access_distance 0.95
set m2_access_distance 0.5
set cut_width 0.03
set m2_cut_space 0.1
set reach [expr {round($access_distance * $dbu)}]
set m2_reach [expr {round($m2_access_distance * $dbu)}]
set cut [expr {round($cut_width * $dbu)}]
set m2_space [expr {round($m2_cut_space * $dbu)}]
set audit_reach $dbu
set low [[$tech findLayer M6] getNumber]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

proc shape_layer {shape} {
  if {![$shape isVia]} { return [[$shape getTechLayer] getNumber] }
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  return [[$via getBottomLayer] getNumber]
}

# Returns {layer xlo ylo xhi yhi} for a segment, or for each layer of a via.
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# Calls body with shape set for every shape of a wire.
proc each_shape {wire body} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      uplevel 1 [list set shape [odb::dbWirePathShape_shape_get $path_shape]]
      uplevel 1 $body
    }
  }
}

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

# Shapes below M6 outside every pin box grown by 1 um, as in the routed audit; -1 without wire.
proc stray_shapes {net} {
  if {[$net getWire] eq "NULL"} { return -1 }
  set pins [pin_boxes $net]
  set strays 0
  each_shape [$net getWire] {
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
  return $strays
}


# Runs the detailed router, and where it stops on pins without an access point (DRT-1231), takes
# the wires of those pins' nets away and runs it again, up to six routes in all, as 'signoff help
# closing' advises for such a stop. The nets of the pins in list_file, which stopped earlier runs,
# lose their wires before the first route.
proc pin_net {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} { error "trunks first: $name is no pin name" }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "trunks first: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "trunks first: no net on $name" }
  return [$iterm getNet]
}
proc route_with_retries {list_file report options} {
  # Pin names hold backslashes, so the list is split as text, not read as a Tcl list.
  set channel [open $list_file]
  set no_access {}
  foreach line [split [read $channel] "\n"] {
    if {[string index [string trim $line] 0] ne "#"} { lappend no_access {*}[regexp -all -inline {\S+} $line] }
  }
  close $channel
  for {set try 1} {1} {incr try} {
    foreach name $no_access {
      set net [pin_net $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "no access point: [$net getName], the net of $name, loses its wire"
      }
    }
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $report {*}$options -verbose 1 } message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$try >= 6 || ![llength $pins]} { error "trunks first: detailed route failed: $message" }
    foreach {match name} $pins { lappend no_access $name }
    puts "detailed route stopped on pins without access points ([join $no_access {, }]); route $try of 6"
  }
}

# TRUNK NETS
lassign [clock_tree_nets] trunk_nets leaf_nets
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} { error "trunks first: the clock_trunk rule is missing" }
foreach net $trunk_nets {
  if {[$net getNonDefaultRule] eq "NULL"} { $net setNonDefaultRule $trunk_rule }
}
set trunk_set {}
foreach net $trunk_nets { dict set trunk_set $net 1 }

if {$step in {trunks local}} {
  # The access session disconnected the buffers whose nets drove nothing; they go once the route
  # is written back, since the router's write-back of pin access crashed on destroyed instances.
  set unconnected {}
  foreach inst [$block getInsts] {
    if {![dict exists $::buffer_masters [[$inst getMaster] getName]]} continue
    set connected 0
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} { set connected 1 }
    }
    if {!$connected} { lappend unconnected $inst }
  }
  set route_nets $trunk_nets
  if {$step eq "local"} {
    # LOCAL REPAIR
    # Only the trunk nets that break the rule on the hold ECO's database are routed again, and
    # every other wire is held as it is. Buffers whose outputs drive nothing are disconnected
    # here and removed after the route, and the nets that fed them are routed again.
    set unconnected {}
    set dropped {}
    set fed {}
    # A buffer that loses its only load drives nothing in turn, so the search repeats.
    set found 1
    while {$found} {
      set found 0
      foreach net $trunk_nets {
        if {[dict exists $dropped $net] || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![dict exists $::buffer_masters [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict set fed [$iterm getNet] 1 }
          if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { $iterm disconnect }
        }
        lappend unconnected $inst
        dict set dropped $net 1
        set found 1
      }
    }
    # With TRUNK_AUDIT naming the routed audit's report of the input database, the trunk nets on
    # both sides of each box that breaks the double spacing (rule 1b) against another trunk net
    # are routed again too. The second local session left 19 such boxes on 11 nets, 15 of them
    # between trunks of the FIFO entry clocks in the south rows, some touching
    # (runs/15_local_trunks.rst). Only pairs of trunk nets are taken: a trunk box beside a signal
    # net's metal is left to the signal session, which routes that net again around the trunk.
    set spacing_nets {}
    if {[info exists ::env(TRUNK_AUDIT)] && $::env(TRUNK_AUDIT) ne ""} {
      set channel [open $::env(TRUNK_AUDIT)]
      set lines [split [read $channel] "\n"]
      close $channel
      set section 0
      set seen_section 0
      foreach line $lines {
        if {[string match "Rule 1b:*" $line]} {
          set section 1
          set seen_section 1
          continue
        }
        if {[string match "Rule *" $line]} { set section 0 }
        if {!$section || ![string match "*FAIL *" $line]} continue
        if {![regexp {FAIL (\S+) has M[67] at .* um from (\S+)$} $line -> first second]} {
          error "trunks first: unparsed audit line: $line"
        }
        set pair {}
        foreach name [list $first $second] {
          set net [$block findNet $name]
          if {$net eq "NULL"} { error "trunks first: the audit names $name, which is no net here" }
          if {[dict exists $trunk_set $net]} { lappend pair $net }
        }
        if {[llength $pair] == 2} { foreach net $pair { dict set spacing_nets $net 1 } }
      }
      if {!$seen_section} { error "trunks first: $::env(TRUNK_AUDIT) has no rule 1b section" }
      puts "Trunk nets under the double spacing in $::env(TRUNK_AUDIT): [dict size $spacing_nets]"
    }
    # With TRUNK_MARKERS naming an earlier local session's marker report, the trunk nets that its
    # markers name are routed again too, except where a marker lies against the temporary fence or
    # covers, which go after the route.
    if {[info exists ::env(TRUNK_MARKERS)] && $::env(TRUNK_MARKERS) ne ""} {
      set channel [open $::env(TRUNK_MARKERS)]
      set text [read $channel]
      close $channel
      set records [regexp -all -inline -line {^\s*srcs:.*$} $text]
      if {[llength $records] != [regexp -all -line {^\s*violation type:} $text]} {
        error "trunks first: $::env(TRUNK_MARKERS) has markers without sources"
      }
      set marked 0
      foreach record $records {
        if {[regexp {obstruction|net:trunk_fence} $record]} continue
        foreach {match name} [regexp -all -inline {net:(\S+)} $record] {
          if {$name eq "trunk_hold"} continue
          set net [$block findNet $name]
          if {$net eq "NULL"} { error "trunks first: the markers name $name, which is no net here" }
          if {[dict exists $trunk_set $net]} {
            dict set spacing_nets $net 1
            incr marked
          }
        }
      }
      puts "Trunk nets named by markers in $::env(TRUNK_MARKERS): $marked"
    }
    set route_nets {}
    set kept {}
    foreach net $trunk_nets {
      if {[dict exists $dropped $net]} continue
      lappend kept $net
      if {[dict exists $fed $net] || [dict exists $spacing_nets $net] || [stray_shapes $net] != 0} {
        lappend route_nets $net
      }
    }
    dict for {net unused} $dropped {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      odb::dbNet_destroy $net
    }
    set trunk_nets $kept
    set trunk_set {}
    foreach net $trunk_nets { dict set trunk_set $net 1 }
    puts "Local repair: [llength $route_nets] of [llength $trunk_nets] trunk nets to route again,\
 [llength $unconnected] buffers without loads disconnected"
  }
  set before 0
  foreach net $trunk_nets {
    set strays [stray_shapes $net]
    if {$strays > 0} { incr before $strays }
  }
  puts "Trunk nets: [llength $trunk_nets] above [llength $leaf_nets] leaf nets, $before shapes below M6\
 away from their pins before; [llength $unconnected] disconnected buffers to remove"

  # HOLES
  # As in flow/trunk_route.tcl: each pin's box grown by the access distance on M3 to M5 and by the
  # M2 distance on M2, cut at the middle of the space between pins, of the same net or not.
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
        # Pins of the same net are cut apart too: where their holes joined, the router linked
        # the pins on M3 and M4, and 71 of the sixth attempt's 101 offending shapes were such
        # links, beyond 1 um of either pin (runs/14_same_net_cuts.rst).
        if {$other eq $pin || [dict exists $seen $other]} continue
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
puts "Holes: [llength $upper_holes] pins of [llength $route_nets] nets, $cuts cuts between holes"


  # CUT SITES
  # One V5 cut site a pin, taken from the hold ECO's trunk wire where it had a V5 cut in the
  # pin's hole, as in flow/trunk_route.tcl, where that site keeps the M5 window below clear of the
  # hole's edges and the supply straps.
set v5 [$tech findLayer V5]
# Cut sites by bins of 1 um, and the supply metal on M5 and M6 by bins of 2 um.
set m5 [$tech findLayer M5]
set m5_xs [[$block findTrackGrid $m5] getGridX]
set m5_x0 [lindex $m5_xs 0]
set m5_pitch [expr {[lindex $m5_xs 1] - $m5_x0}]
set m6_ys [[$block findTrackGrid $m6] getGridY]
set m6_y0 [lindex $m6_ys 0]
set m6_pitch [expr {[lindex $m6_ys 1] - $m6_y0}]
set v5_half_x [expr {round(0.012 * $dbu)}]
set v5_half_y [expr {round(0.016 * $dbu)}]
# M4 and M5 keep 72 nm from wide metal, which an obstruction is. An M5 window around a cut site
# holds the via's pad and that spacing on each side, and so only one M5 track, and in y the pad
# stretched to the minimum area with a V4 on the nearest M4 track, and the spacing. The site
# stands far enough inside the pin's hole for that V4's M4 pad to keep the spacing from the M4
# cover.
set m5_window_x [expr {round(0.088 * $dbu)}]
set m5_window_y [expr {round(0.160 * $dbu)}]
set site_edge_x [expr {round(0.095 * $dbu)}]
set site_edge_y [expr {round(0.108 * $dbu)}]
set site_bin $dbu
set site_bins {}
set site_space [expr {round(0.15 * $dbu)}]
proc note_window {net x y} {
  dict lappend ::site_bins "[expr {$x / $::site_bin}] [expr {$y / $::site_bin}]" [list $net $x $y]
}
proc site_taken {net x y} {
  for {set bx [expr {$x / $::site_bin - 1}]} {$bx <= $x / $::site_bin + 1} {incr bx} {
    for {set by [expr {$y / $::site_bin - 1}]} {$by <= $y / $::site_bin + 1} {incr by} {
      if {![dict exists $::site_bins "$bx $by"]} continue
      foreach site [dict get $::site_bins "$bx $by"] {
        lassign $site other sx sy
        if {$other ne $net && abs($sx - $x) < $::site_space && abs($sy - $y) < $::site_space} { return 1 }
      }
    }
  }
  return 0
}
set supply_bin [expr {2 * $dbu}]
set supply_bins {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [$sbox getTechLayer]
      if {$layer ne $m5 && $layer ne $m6} continue
      for {set bx [expr {[$sbox xMin] / $supply_bin}]} {$bx <= [$sbox xMax] / $supply_bin} {incr bx} {
        for {set by [expr {[$sbox yMin] / $supply_bin}]} {$by <= [$sbox yMax] / $supply_bin} {incr by} {
          dict lappend supply_bins "[$layer getName] $bx $by" [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
}
proc meets_supply {layer xlo ylo xhi yhi} {
  for {set bx [expr {$xlo / $::supply_bin}]} {$bx <= $xhi / $::supply_bin} {incr bx} {
    for {set by [expr {$ylo / $::supply_bin}]} {$by <= $yhi / $::supply_bin} {incr by} {
      if {![dict exists $::supply_bins "[$layer getName] $bx $by"]} continue
      foreach box [dict get $::supply_bins "[$layer getName] $bx $by"] {
        lassign $box sxlo sylo sxhi syhi
        if {$xlo < $sxhi && $xhi > $sxlo && $ylo < $syhi && $yhi > $sylo} { return 1 }
      }
    }
  }
  return 0
}
# Returns {x y} of the free M5 and M6 track crossing nearest a pin's centre within its hole, or {}.
proc free_site {net xlo ylo xhi yhi hole} {
  lassign $hole hxlo hylo hxhi hyhi
  set cx [expr {($xlo + $xhi) / 2}]
  set cy [expr {($ylo + $yhi) / 2}]
  set edge_x $::site_edge_x
  set edge_y $::site_edge_y
  set k [expr {int(ceil(double($hxlo + $edge_x - $::m5_x0) / $::m5_pitch))}]
  set j [expr {int(ceil(double($hylo + $edge_y - $::m6_y0) / $::m6_pitch))}]
  set candidates {}
  for {set x [expr {$::m5_x0 + $k * $::m5_pitch}]} {$x <= $hxhi - $edge_x} {incr x $::m5_pitch} {
    for {set y [expr {$::m6_y0 + $j * $::m6_pitch}]} {$y <= $hyhi - $edge_y} {incr y $::m6_pitch} {
      lappend candidates [list [expr {abs($x - $cx) + abs($y - $cy)}] $x $y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    if {![supply_clear $x $y] || [site_taken $net $x $y]} continue
    return [list $x $y]
  }
  # Where every crossing stands near another net's site, the nearest crossing clear of supply
  # metal serves.
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    if {[supply_clear $x $y]} { return [list $x $y] }
  }
  return {}
}
# Returns 1 when a V5 via at x y keeps its pads on M5 and M6 more than the 72 nm that these layers
# keep from wide metal away from the supply straps.
proc supply_clear {x y} {
  set m5_clear [expr {round(0.076 * $::dbu)}]
  set m6_clear [expr {round(0.076 * $::dbu)}]
  set m5_half_y [expr {round(0.027 * $::dbu)}]
  set m6_half_x [expr {round(0.023 * $::dbu)}]
  if {[meets_supply $::m5 [expr {$x - $::v5_half_x - $m5_clear}] [expr {$y - $m5_half_y - $m5_clear}] \
        [expr {$x + $::v5_half_x + $m5_clear}] [expr {$y + $m5_half_y + $m5_clear}]]} { return 0 }
  if {[meets_supply $::m6 [expr {$x - $m6_half_x - $m6_clear}] [expr {$y - $::v5_half_y - $m6_clear}] \
        [expr {$x + $m6_half_x + $m6_clear}] [expr {$y + $::v5_half_y + $m6_clear}]]} { return 0 }
  return 1
}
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
          set cx [expr {($wxlo + $wxhi) / 2}]
          set cy [expr {($wylo + $wyhi) / 2}]
          if {$cx - $site_edge_x < $hxlo || $cy - $site_edge_y < $hylo
              || $cx + $site_edge_x > $hxhi || $cy + $site_edge_y > $hyhi} continue
          if {![supply_clear [expr {($wxlo + $wxhi) / 2}] [expr {($wylo + $wyhi) / 2}]]} continue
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
    lassign $best wxlo wylo wxhi wyhi
    note_window $net [expr {($wxlo + $wxhi) / 2}] [expr {($wylo + $wyhi) / 2}]
  } else {
    lappend windows {}
    incr open_pins
  }
}
# A pin without such a site gets one of its own: the crossing of an M5 and an M6 track nearest
# the pin within its hole, where the via's pads keep clear of the supply straps, and at least
# 150 nm from another net's cut site where the hole allows. A pin without such a crossing keeps
# its whole hole open on M5.
set computed 0
set whole 0
set index 0
foreach pin $pins hole $upper_holes window $windows {
  if {![llength $window]} {
    lassign $pin net xlo ylo xhi yhi
    set site [free_site $net $xlo $ylo $xhi $yhi $hole]
    if {[llength $site]} {
      lassign $site x y
      note_window $net $x $y
      lset windows $index [list [expr {$x - $v5_half_x - $v5_margin}] [expr {$y - $v5_half_y - $v5_margin}] \
        [expr {$x + $v5_half_x + $v5_margin}] [expr {$y + $v5_half_y + $v5_margin}]]
      incr computed
    } else {
      lset windows $index $hole
      incr whole
    }
  }
  incr index
}
puts "V5 windows: $computed cut sites chosen at track crossings, $whole pins with the whole hole open"
puts "V5 windows: [expr {[llength $windows] - $open_pins}] taken from the old wire, $open_pins without an old cut site"


  # OBSTRUCTIONS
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


  # M5 WINDOWS
  # The detailed router places a cut where it likes and leaves the clash with a cut-layer
  # obstruction to its repair rounds: with V5 closed around one cut site a pin, 807 of its 1,834
  # markers after the second round were V5 cuts beside the site, and each round took 20 minutes
  # (runs/12_trunks_first.rst, run 1).
  # It keeps to metal obstructions from the start, so M5 is closed instead, except for a window
  # around each pin's cut site: one M5 track wide, the via's pad and a minimum spacing on each side
  # but no second track, and long enough in y for a V4 on the M4 track above or below the site.
  # A V5 then stands only on a window, and no net can run along M5 between two holes. A pin
  # without a cut site keeps its whole hole open on M5.
  set m5_windows {}
  foreach window $windows hole $upper_holes {
    lassign $window wxlo wylo wxhi wyhi
    lassign $hole hxlo hylo hxhi hyhi
    if {$window eq $hole} {
      lappend m5_windows $hole
      continue
    }
    set x [expr {($wxlo + $wxhi) / 2}]
    set y [expr {($wylo + $wyhi) / 2}]
    # Clipped to the hole grown by 40 nm, which stays within the routed audit's 1 um of the pin.
    set grow [expr {round(0.040 * $dbu)}]
    lappend m5_windows [list [expr {max($hxlo - $grow, $x - $m5_window_x)}] [expr {max($hylo - $grow, $y - $m5_window_y)}] \
      [expr {min($hxhi + $grow, $x + $m5_window_x)}] [expr {min($hyhi + $grow, $y + $m5_window_y)}]]
  }
  set obstructions {}
  foreach name {M2 M3 M4} {
    set layer [$tech findLayer $name]
    set open [dict get [list M2 $m2_holes M3 $upper_holes M4 $upper_holes] $name]
    foreach rectangle [cover $open $die] {
      lassign $rectangle x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  # M5 FENCE
  # The router counts an obstruction as wide metal, from which M5 keeps 72 nm, so an obstruction
  # around a window left most of the fifth attempt's markers (1,637 of 2,436 after the second round
  # of the sixth attempt's first run were M5 spacing to an obstruction). M5 is closed instead by a
  # fence: a wire of minimum width on every M5 track, on a special net of its own, broken where a
  # track runs through a window, so that M5 metal in a window keeps only the minimum spacing to
  # the fence. Tracks under the M5 supply straps get no fence. The fence goes after the route.
  set fence [odb::dbNet_create $block trunk_fence]
  $fence setSpecial
  set fence_wire [odb::dbSWire_create $fence ROUTED]
  set m5_half [expr {[$m5 getWidth] / 2}]
  set m5_straps {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m5 && [$sbox getDY] > [$sbox getDX]} {
          lappend m5_straps [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
  set free_by_track {}
  foreach window $m5_windows {
    lassign $window wxlo wylo wxhi wyhi
    set first [expr {max(0, ($wxlo - $m5_x0) / $m5_pitch)}]
    for {set index $first} {$m5_x0 + $index * $m5_pitch < $wxhi} {incr index} {
      set x [expr {$m5_x0 + $index * $m5_pitch}]
      if {$x > $wxlo} { dict lappend free_by_track $index [list $wylo $wyhi] }
    }
  }
  set fence_boxes 0
  set index 0
  foreach x $m5_xs {
    set under 0
    foreach strap $m5_straps {
      if {$x + $m5_half > [lindex $strap 0] - $m5_half && $x - $m5_half < [lindex $strap 1] + $m5_half} {
        set under 1
        break
      }
    }
    if {!$under} {
      set cursor [$die yMin]
      set free [expr {[dict exists $free_by_track $index] ? [dict get $free_by_track $index] : {}}]
      foreach interval [lsort -integer -index 0 $free] {
        lassign $interval a b
        if {$a > $cursor} {
          odb::dbSBox_create $fence_wire $m5 [expr {$x - $m5_half}] $cursor [expr {$x + $m5_half}] $a NONE
          incr fence_boxes
        }
        if {$b > $cursor} { set cursor $b }
      }
      if {$cursor < [$die yMax]} {
        odb::dbSBox_create $fence_wire $m5 [expr {$x - $m5_half}] $cursor [expr {$x + $m5_half}] [$die yMax] NONE
        incr fence_boxes
      }
    }
    incr index
  }
  puts "M5 fence: $fence_boxes wires on [llength $m5_xs] tracks, [dict size $free_by_track] tracks through windows"

  # M6 keeps 72 nm from wide metal, such as the M6 supply straps, which is more than the trunk
  # rule's double spacing. The 96 nm between the VSS and the VDD strap of a pair hold no wire at
  # that spacing, but the router still ran trunks there and left 62 of the fifth attempt's markers
  # in those gaps, so each gap is closed on M6.
  set gaps 0
  set straps {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m6 && [$sbox getDX] > [$sbox getDY]} {
          lappend straps [list [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
  foreach lower $straps {
    lassign $lower lylo lyhi lxlo lxhi
    foreach upper $straps {
      lassign $upper uylo uyhi uxlo uxhi
      set gap [expr {$uylo - $lyhi}]
      set xlo [expr {max($lxlo, $uxlo)}]
      set xhi [expr {min($lxhi, $uxhi)}]
      if {$gap <= 0 || $gap >= 200 || $xhi <= $xlo} continue
      lappend obstructions [odb::dbObstruction_create $block $m6 $xlo $lyhi $xhi $uylo]
      incr gaps
    }
  }
  puts "Obstructions: [llength $obstructions] on M2 to M4 and M6, $gaps of them in the gaps of M6 strap pairs"
  if {[info exists ::env(TRUNK_DRY)]} { puts "dry run ends before the route"; exit 0 }

  # SIGNAL NETS SET ASIDE
  # Every other signal net becomes special with its wire detached, so that neither router routes
  # it and the detailed router's write-back, which drops the wire of every special net, leaves it.
  set aside {}
  set bare {}
  set route_set {}
  foreach net $route_nets { dict set route_set $net 1 }
  # In the local repair, the trunk nets that keep their wires are held as fixed metal, on one
  # special net with their pins disconnected, as in the signal session below. Holding the signal
  # wires as well, each on its own net or all on one, took the router 43 GB and 4 to 11 minutes
  # for a tenth of its first round and stopped it with DRT-0053, against 6 GB and 2 minutes in the
  # trunk session, so the signal nets are set aside as there and routed afterwards.
  set held_terms {}
  set held_wires {}
  if {$step eq "local"} {
    set held_metal [odb::dbNet_create $block trunk_hold]
    $held_metal setSpecial
    set held_wire [odb::dbSWire_create $held_metal ROUTED]
    set held_boxes 0
    foreach net $trunk_nets {
      if {[dict exists $route_set $net]} continue
      each_shape [$net getWire] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $held_wire $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $held_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr held_boxes
      }
      $net setSpecial
      foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
      set wire [$net getWire]
      $wire detach
      dict set held_wires $net $wire
      dict set held_terms $net [$net getITerms]
      foreach iterm [$net getITerms] { $iterm disconnect }
    }
    puts "Held trunk nets: [dict size $held_wires], $held_boxes special boxes"
  }
  foreach net [$block getNets] {
    if {[dict exists $trunk_set $net] || [$net isSpecial]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setSpecial
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend bare $net
      continue
    }
    $wire detach
    dict set aside $net $wire
  }
  puts "Nets set aside: [dict size $aside] with wires, [llength $bare] without"
  foreach net $route_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  }

  # ROUTE
  global_route -congestion_report_file $reports/congestion_first_trunks.rpt -verbose -allow_congestion \
    -congestion_iterations 10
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


  # Seven rounds: in the sixth attempt's second run on 10 threads the markers went 2,688, 508,
  # 259, 80, 65, 60, 60, and the eighth round (stubborn tiles) had not ended after 22 minutes. Of
  # the 60 markers, 22 lay against the M5 fence and 35 against the M3 and M4 covers, both of which
  # go after the route.
  detailed_route \
    -no_pin_access \
    -drc_report_iter_step 1 \
    -output_drc $reports/${stage}_trunks_drc.rpt \
    -droute_end_iter 6 \
    -verbose 1
  save_stage ${stage}_trunks_routed.odb

  # RESTORE
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  odb::dbNet_destroy $fence
  if {$step eq "local"} {
    odb::dbNet_destroy $held_metal
    dict for {net wire} $held_wires {
      foreach iterm [dict get $held_terms $net] { $iterm connect $net }
      $net clearSpecial
      if {[$net getWire] ne "NULL"} { error "trunks first: held trunk net [$net getName] was given a wire" }
      $wire attach $net
    }
  }
  dict for {net wire} $aside {
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { error "trunks first: set-aside net [$net getName] was given a wire" }
    $wire attach $net
  }
  foreach net $bare { $net clearSpecial }
  foreach inst $unconnected { odb::dbInst_destroy $inst }

  # REPORTS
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
      if {$stray_nets <= 30} { puts "strays: [$net getName] $strays" }
    }
  }
  set channel [open $reports/${stage}_trunks_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "Trunks first: $unrouted trunk nets unrouted, $stray_nets with $stray_total shapes below M6 away from\
 their pins, $markers DRC markers"
  save_stage ${stage}_trunks.odb
  exit 0
}

# REPAIR
# The signal session's last markers lie where a signal wire and a held trunk wire cannot both stay
# (runs/14_same_net_cuts.rst). Here the trunk wires are ordinary wires again, which the detailed
# router keeps unless a marker lies near them. Global routing gives guides to the nets without
# wires; it left the nets with wires alone (13 um of global routes in the first repair).
if {$step eq "repair"} {
  set before 0
  foreach net $trunk_nets {
    set strays [stray_shapes $net]
    if {$strays < 0} { error "trunks first: trunk net [$net getName] has no wire before the repair" }
    incr before $strays
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  global_route -congestion_report_file $reports/congestion_first_repair.rpt -verbose -allow_congestion \
    -congestion_iterations 10
  # The first repair stopped in its first round on a scan enable pin without an access point
  # (DRT-1231); flow/repair_no_access.txt lists such pins.
  route_with_retries flow/repair_no_access.txt $reports/${stage}_repair_drc.rpt \
    {-drc_report_iter_step 1 -droute_end_iter 12}
  set after 0
  set stray_nets 0
  set unrouted 0
  foreach net $trunk_nets {
    set strays [stray_shapes $net]
    if {$strays < 0} {
      incr unrouted
    } elseif {$strays} {
      incr after $strays
      incr stray_nets
      if {$stray_nets <= 30} { puts "strays: [$net getName] $strays" }
    }
  }
  check_antennas -report_file $reports/first_repair_antennas.log
  set channel [open $reports/${stage}_repair_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "Trunks first, repair: $markers DRC markers; trunk shapes below M6 away from their pins $before before,\
 $after after on $stray_nets nets; $unrouted trunk nets without wire"
  save_stage ${stage}_repair.odb
  exit 0
}

# HOLD REPAIR
# As flow/eco_hold.tcl, on the settled database: buffers on the data paths, the cells in place
# locked while the new ones are legalized, and the changed nets without wires. The trunk nets
# must keep their pins, since their wires are held as they are.
if {$step eq "hold"} {
  proc report_corners {title} {
    puts "\n$title"
    foreach corner {slow fast} {
      puts [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
    }
  }
  # CLOCK BUFFER SWAPS
  # flow/clock_vt_swap.txt lists clock buffers that take another threshold voltage of the same
  # footprint, which keeps their pins and so the held trunk wires, with the reason for each.
  set channel [open flow/clock_vt_swap.txt]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength [regexp -all -inline {\S+} $line]] != 2} { error "trunks first: unparsed swap line: $line" }
    lassign [regexp -all -inline {\S+} $line] name vt
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "trunks first: no instance $name to swap" }
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$vt" new]} {
      error "trunks first: [$master getName] of $name has no threshold voltage suffix"
    }
    set other [[ord::get_db] findMaster $new]
    if {$other eq "NULL"} { error "trunks first: no master $new for $name" }
    if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
      error "trunks first: $new and [$master getName] differ in size"
    }
    $inst swapMaster $other
    puts "Clock buffer $name: [$master getName] -> $new"
  }
  close $channel
  set spef $build_dir/${stage}_settled.spef
  if {![file exists $spef]} { error "trunks first: no extraction at $spef" }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_corners "Timing of the settled route"
  proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
      set names {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend names "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
      }
      dict set pins [$net getName] [lsort $names]
    }
    return $pins
  }
  set pins_before [net_pins]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed $inst [[$inst getMaster] getName] }
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  global_route -start_incremental -allow_congestion
  repair_timing -hold -hold_margin 10 -verbose
  set locked {}
  dict for {inst master} $placed {
    if {[[$inst getMaster] getName] eq $master} { lappend locked $inst }
  }
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  set changed 0
  set touched 0
  dict for {name names} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $names} continue
    incr changed
    set net [$block findNet $name]
    if {[dict exists $trunk_set $net]} { error "trunks first: hold repair changed the trunk net $name" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "Hold repair: $changed nets new or changed, wires of $touched more removed for rerouting"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_${stage}_hold.rpt
  report_corners "Timing after hold repair, estimated on the changed nets"
}

# SIGNALS AROUND THE TRUNKS
set unrouted 0
set stray_total 0
foreach net $trunk_nets {
  set strays [stray_shapes $net]
  if {$strays < 0} { incr unrouted } else { incr stray_total $strays }
}
puts "Trunk nets: [llength $trunk_nets], $unrouted without wire, $stray_total shapes below M6 away from their pins"

# Trunk metal by layer, in bins of 2 um, for the search of the signal wires that meet it.
set bin [expr {2 * $dbu}]
set trunk_bins {}
set trunk_boxes 0
set halos {}
set spacing [$m6 getSpacing]
if {[$m7 getSpacing] != $spacing} { error "trunks first: M6 and M7 have different minimum spacings" }
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} continue
  each_shape [$net getWire] {
    foreach box [shape_boxes $shape] {
      lassign $box layer xlo ylo xhi yhi
      # A signal shape conflicts within the layer's minimum spacing of trunk metal, and on M6 and
      # M7 within twice that.
      set margin [$layer getSpacing]
      if {$layer eq $m6 || $layer eq $m7} {
        set margin [expr {2 * $spacing}]
        lappend halos [list $layer [expr {$xlo - $spacing}] [expr {$ylo - $spacing}] \
          [expr {$xhi + $spacing}] [expr {$yhi + $spacing}]]
      }
      set grown [list [expr {$xlo - $margin}] [expr {$ylo - $margin}] [expr {$xhi + $margin}] [expr {$yhi + $margin}]]
      lassign $grown gxlo gylo gxhi gyhi
      for {set bx [expr {$gxlo / $bin}]} {$bx <= $gxhi / $bin} {incr bx} {
        for {set by [expr {$gylo / $bin}]} {$by <= $gyhi / $bin} {incr by} {
          dict lappend trunk_bins "[$layer getName] $bx $by" $grown
        }
      }
      incr trunk_boxes
    }
  }
}
puts "Trunk metal: $trunk_boxes boxes, [llength $halos] on M6 and M7"

# CONFLICTS
proc meets_trunk {layer xlo ylo xhi yhi} {
  set name [$layer getName]
  for {set bx [expr {$xlo / $::bin}]} {$bx <= $xhi / $::bin} {incr bx} {
    for {set by [expr {$ylo / $::bin}]} {$by <= $yhi / $::bin} {incr by} {
      if {![dict exists $::trunk_bins "$name $bx $by"]} continue
      foreach box [dict get $::trunk_bins "$name $bx $by"] {
        lassign $box txlo tylo txhi tyhi
        if {$xlo < $txhi && $xhi > $txlo && $ylo < $tyhi && $yhi > $tylo} { return 1 }
      }
    }
  }
  return 0
}
set conflicts {}
foreach net [$block getNets] {
  if {[dict exists $trunk_set $net] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set hit 0
  each_shape [$net getWire] {
    if {$hit} continue
    foreach box [shape_boxes $shape] {
      if {[meets_trunk {*}$box]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} { lappend conflicts $net }
}
puts "Signal nets whose wires meet trunk metal or its spacing: [llength $conflicts]"
if {$step eq "hold"} { set conflicts {} }
if {$step eq "settle"} {
  # The signal session's markers lie where its route did not converge, and most of its last ones
  # are spacing to the ring's own corners and joins, which no wire breaks once the ring is gone
  # (runs/15_local_trunks.rst). Here the nets that its markers name are routed again from
  # scratch, with the trunks held and no ring; the audit's rule 1b judges the double spacing.
  set channel [open $build_dir/reports/${stage}_signals_drc.rpt]
  set text [read $channel]
  close $channel
  set named {}
  set marker_count 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    incr marker_count
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      if {$name in {trunk_hold trunk_ring trunk_fence}} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "trunks first: the signal session's markers name $name, which is no net here" }
      if {[dict exists $trunk_set $net] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set named $net 1
    }
  }
  if {$marker_count != [regexp -all -line {^\s*violation type:} $text]} {
    error "trunks first: the signal session's marker report has markers without sources"
  }
  set conflicts {}
  dict for {net unused} $named {
    if {[$net getWire] ne "NULL"} { lappend conflicts $net }
  }
  puts "Settle: $marker_count markers of the signal session name [llength $conflicts] signal nets with wires"
}

if {$step eq "space"} {
  # The settle and hold steps route without the ring, and the audit of the hold step's database
  # found signal wires on M6 and M7 at the single spacing from trunk metal (runs/16_settle_and_space.rst).
  # The nets that its rule 1b lines name beside a trunk lose their wires here; trunk nets named
  # beside another trunk stay, since every trunk is held.
  # Without an audit report, the nets whose wires meet trunk metal or its double spacing are taken.
  set named {}
  if {![info exists ::env(TRUNK_SPACE_AUDIT)] || $::env(TRUNK_SPACE_AUDIT) eq ""} {
    foreach net $conflicts { dict set named $net 1 }
  }
  set lines 0
  set trunk_pairs 0
  set text ""
  if {[info exists ::env(TRUNK_SPACE_AUDIT)] && $::env(TRUNK_SPACE_AUDIT) ne ""} {
  set channel [open $::env(TRUNK_SPACE_AUDIT)]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*(\d+) trunk boxes on (\d+) nets break the rule$} $text -> listed_boxes listed_nets]} {
    if {[regexp -line {^Rule 1b:} $text] && [regexp -line {^\s*\d+ trunk boxes on M6 and M7 against} $text]} {
      error "trunks first: the audit's rule 1b passes, so the space step has nothing to route"
    }
    error "trunks first: no rule 1b count in $::env(TRUNK_SPACE_AUDIT)"
  }
  foreach line [split $text "\n"] {
    if {![string match "*um from *" $line]} continue
    if {![regexp {^\s*FAIL (\S+) has (M6|M7) at \(\S+ \S+\) \(\S+ \S+\), [0-9.]+ um from (\S+)$} $line -> trunk_name layer_name name]} {
      error "trunks first: unparsed audit line: $line"
    }
    incr lines
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "trunks first: the audit names $name, which is no net here" }
    if {[dict exists $trunk_set $net]} { incr trunk_pairs; continue }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "trunks first: the audit names $name, a supply or special net, beside a trunk"
    }
    dict set named $net 1
  }
  if {$lines != $listed_boxes} { error "trunks first: $lines rule 1b lines against a count of $listed_boxes" }
  }
  # With TRUNK_SPACE_MARKERS naming an earlier space step's marker report, the signal nets that its
  # markers name lose their wires too: the second space step's database kept an M3 short between a
  # leaf net's pin access and a trunk's via beside it, against the held trunk metal, whose net no
  # other search names (runs/16_settle_and_space.rst).
  if {[info exists ::env(TRUNK_SPACE_MARKERS)] && $::env(TRUNK_SPACE_MARKERS) ne ""} {
    set channel [open $::env(TRUNK_SPACE_MARKERS)]
    set marker_text [read $channel]
    close $channel
    set records [regexp -all -inline -line {^\s*srcs:.*$} $marker_text]
    if {[llength $records] != [regexp -all -line {^\s*violation type:} $marker_text]} {
      error "trunks first: $::env(TRUNK_SPACE_MARKERS) has markers without sources"
    }
    foreach record $records {
      foreach {match name} [regexp -all -inline {net:(\S+)} $record] {
        if {$name in {trunk_hold trunk_ring trunk_fence}} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "trunks first: the markers name $name, which is no net here" }
        if {[dict exists $trunk_set $net] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set named $net 1
      }
    }
    puts "Space: [llength $records] markers in $::env(TRUNK_SPACE_MARKERS)"
  }
  set conflicts {}
  dict for {net unused} $named {
    if {[$net getWire] ne "NULL"} { lappend conflicts $net }
  }
  # The ring stands only around the trunk metal within 2 um of those nets' wires, so that wires
  # elsewhere, which the audit passes, are not judged against it.
  set near {}
  foreach net $conflicts {
    each_shape [$net getWire] {
      foreach box [shape_boxes $shape] {
        lassign $box layer xlo ylo xhi yhi
        for {set bx [expr {($xlo - $bin) / $bin}]} {$bx <= ($xhi + $bin) / $bin} {incr bx} {
          for {set by [expr {($ylo - $bin) / $bin}]} {$by <= ($yhi + $bin) / $bin} {incr by} {
            dict set near "$bx $by" 1
          }
        }
      }
    }
  }
  set kept {}
  foreach halo $halos {
    lassign $halo layer xlo ylo xhi yhi
    set hit 0
    for {set bx [expr {$xlo / $bin}]} {!$hit && $bx <= $xhi / $bin} {incr bx} {
      for {set by [expr {$ylo / $bin}]} {$by <= $yhi / $bin} {incr by} {
        if {[dict exists $near "$bx $by"]} { set hit 1; break }
      }
    }
    if {$hit} { lappend kept $halo }
  }
  set halos $kept
  puts "Space: $lines rule 1b boxes in the audit, $trunk_pairs beside another trunk, [llength $conflicts]\
 signal nets with wires to route again, [llength $halos] trunk boxes ringed"
}

# HELD TRUNKS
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


# The held trunk metal goes onto one special net of its own, and the trunk nets' pins are
# disconnected for the route. With the trunk nets themselves special and connected, the router's
# write-back of the pin access that it runs here crashed in dbITerm::setAccessPoint after the
# last round (runs/14_same_net_cuts.rst), as pin access did with held special nets in the third
# attempt (runs/10_trunk_route.rst). A disconnected pin is an obstacle to the router, as the held
# metal is. The clock ports stay on their nets, since the router's reading of the design crashed
# on a port without a net.
set held {}
set detached {}
set terms {}
set boxes 0
set hold [odb::dbNet_create $block trunk_hold]
$hold setSpecial
set swire [odb::dbSWire_create $hold ROUTED]
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} { error "trunks first: trunk net [$net getName] has no wire" }
  dict set held $net [wire_signature $net]
  each_shape [$net getWire] {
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
  $net setSpecial
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set wire [$net getWire]
  $wire detach
  dict set detached $net $wire
  dict set terms $net [$net getITerms]
  foreach iterm [$net getITerms] { $iterm disconnect }
}
# The double spacing around the held trunks on M6 and M7 is kept by a ring of minimum-width wires
# around each trunk box, on a special net of its own, so that a signal wire at the minimum spacing
# from the ring stands twice that from the trunk. Spacing obstructions did the same in the sixth
# attempt's first signal session, but the router counts an obstruction as wide metal and keeps
# 72 nm from it, and 477 of its 1,388 markers were M6 spacing to them (runs/13_trunk_spread.rst).
set obstructions {}
set ring [odb::dbNet_create $block trunk_ring]
$ring setSpecial
set ring_wire [odb::dbSWire_create $ring ROUTED]
set ring_boxes 0
if {$step in {settle hold}} { set halos {} }
foreach halo $halos {
  lassign $halo layer xlo ylo xhi yhi
  # The halo is the trunk box grown by the spacing; the ring is the halo less the trunk box.
  foreach strip [list \
      [list $xlo $ylo [expr {$xlo + $spacing}] $yhi] [list [expr {$xhi - $spacing}] $ylo $xhi $yhi] \
      [list [expr {$xlo + $spacing}] $ylo [expr {$xhi - $spacing}] [expr {$ylo + $spacing}]] \
      [list [expr {$xlo + $spacing}] [expr {$yhi - $spacing}] [expr {$xhi - $spacing}] $yhi]] {
    odb::dbSBox_create $ring_wire $layer {*}$strip NONE
    incr ring_boxes
  }
}
puts "Held trunk nets: [dict size $held], $boxes special boxes, $ring_boxes ring wires around them on M6 and M7"

# ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
# The trunk session dropped the signal nets' guides, and incremental global routing routes only
# the nets that a netlist change marks, which left the detailed router without guides (DRT-0626),
# so every signal net is routed globally again. The nets that keep their wires keep them.
foreach net $conflicts { odb::dbWire_destroy [$net getWire] }
global_route -congestion_report_file $reports/congestion_first_signals.rpt -verbose -allow_congestion \
  -congestion_iterations 10
# Pin access runs again here, since the access session's access points predate the held trunks.
# The router still stopped in its third round on a scan input without an access point (DRT-1231),
# on a net whose wire the session had kept, with the access session's access points and with new
# ones alike. As 'signoff help closing' advises for such a stop, the nets of the named pins lose
# their wires and the route starts again, up to five times. The pins that stopped earlier runs
# are listed in flow/signals_no_access.txt, and their nets lose their wires before the first route.
# The route runs nine rounds: in the sixth attempt's ring run the markers stayed at 286 from the
# sixth round to the eleventh, and the repair step (TRUNK_STEP=repair) takes the rest with the
# ring gone and the trunk wires free.
set drc_report $reports/${stage}_[dict get {signals signals settle settle hold hold space space} $step]_drc.rpt
route_with_retries flow/signals_no_access.txt $drc_report {-drc_report_iter_step 5 -droute_end_iter 8}
if {$step eq "signals"} { save_stage ${stage}_signals_routed.odb }

# RESTORE
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
odb::dbNet_destroy $ring
odb::dbNet_destroy $hold
set changed 0
dict for {net signature} $held {
  if {[llength [$net getSWires]]} { error "trunks first: held trunk net [$net getName] has special wires" }
  foreach iterm [dict get $terms $net] { $iterm connect $net }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} { error "trunks first: held trunk net [$net getName] was given a wire" }
  [dict get $detached $net] attach $net
  if {[wire_signature $net] ne $signature} {
    incr changed
    if {$changed <= 10} { puts "held net [$net getName] changed: $signature -> [wire_signature $net]" }
  }
}
if {$changed} { error "trunks first: $changed held trunk nets changed their wires" }
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
check_antennas -report_file $reports/first_antennas.log
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Trunks first, $step: $markers DRC markers, $unrouted signal nets with pins but no wire"
save_stage [dict get [list signals $stage.odb settle ${stage}_settled.odb hold ${stage}_hold.odb \
  space ${stage}_spaced.odb] $step]
