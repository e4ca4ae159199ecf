source flow/setup.tcl
set ::clock_tree_built 1
# ECO_ROUTE_TAG names the pass: TAG_placed.odb in, TAG.odb out.
set tag [expr {[info exists ::env(ECO_ROUTE_TAG)] ? $::env(ECO_ROUTE_TAG) : "rtl_eco"}]
open_stage ${tag}_placed.odb
set block [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal M2-M7 -clock M6-M7

# HELD WIRES
# The trunk nets are written again as FIXED metal, so the router judges every rule against them
# but never moves them, and the trunk rule holds as signed off. The router takes a net as FIXED
# only from its encoded paths, so the wires go out and back in through DEF, as in the fixed trunk
# repair (flow/trunk_fixed.tcl). Holding every untouched net fixed left shorts at the new cells'
# pins that the router could not clear.
source flow/clock_common.tcl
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

proc path_type {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  return [$decoder getWireType]
}

proc rewire {nets type} {
  set names {}
  foreach net $nets { dict set names [$net getName] $net }
  set full $::build_dir/${::tag}_wires.def
  write_def $full
  set channel [open $full]
  set text [read $channel]
  close $channel
  file delete $full
  set start [string first "\nNETS " $text]
  set stop [string first "\nEND NETS" $text]
  if {$start < 0 || $stop < 0} { error "RTL ECO: no NETS section in the written DEF" }
  set entries {}
  set found 0
  foreach entry [regexp -all -inline -indices -line {^\s*- \S+} [string range $text $start $stop]] {
    lassign $entry from to
    incr from $start
    incr to $start
    set name [string trim [string range $text [expr {[string first "-" $text $from] + 1}] $to]]
    if {![dict exists $names $name]} continue
    set end [string first " ;" $text $to]
    set body [string range $text $to $end]
    if {![regexp {\+ (ROUTED|FIXED) (.*?)(\n\s*\+ |$)} $body -> old wiring]} {
      error "RTL ECO: net $name has no wiring statement in the written DEF"
    }
    append entries "- $name + $type $wiring ;\n"
    incr found
  }
  if {$found != [dict size $names]} { error "RTL ECO: $found of [dict size $names] nets found in the written DEF" }
  set part $::build_dir/${::tag}_[string tolower $type].def
  set channel [open $part w]
  puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$::block getName] ;"
  puts $channel "UNITS DISTANCE MICRONS [$::block getDefUnits] ;\nNETS $found ;"
  puts -nonewline $channel $entries
  puts $channel "END NETS\nEND DESIGN"
  close $channel
  set signatures {}
  dict for {name net} $names {
    dict set signatures $net [wire_signature $net]
    odb::dbWire_destroy [$net getWire]
  }
  read_def -floorplan_initialize $part
  dict for {net signature} $signatures {
    if {[wire_signature $net] ne $signature} {
      error "RTL ECO: [$net getName] read back as [wire_signature $net], not $signature"
    }
    if {[path_type $net] ne $type} { error "RTL ECO: [$net getName] read back as [path_type $net], not $type" }
  }
  puts "RTL ECO: [dict size $signatures] nets rewired as $type"
  return $signatures
}

lassign [clock_tree_nets] trunk_nets leaf_nets
set held {}
foreach net $trunk_nets {
  if {[$net getWire] ne "NULL"} { lappend held $net }
}
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open_nets }
}
puts "RTL ECO: [llength $trunk_nets] trunk nets, [llength $held] held with their wires, $open_nets nets to route"
set signatures [rewire $held FIXED]

# DETAILED ROUTE
# A pin that a new neighbour leaves without an access point stops the router (DRT-1231), even on
# a net that the patch never touched. That net loses its wires too, and the route runs again.
proc pin_net {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} { error "RTL ECO: $name is no pin name" }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "RTL ECO: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "RTL ECO: no net on $name" }
  return [$iterm getNet]
}
set no_access {}
if {[info exists ::env(ECO_NO_ACCESS)]} {
  foreach name [split [string trim $::env(ECO_NO_ACCESS)]] { if {$name ne ""} { lappend no_access $name } }
}
# The router's later rounds stall on about 20 markers of pairs that it cannot rip up, at up to
# 7 minutes a round, so the route ends after eight rounds as the trial's converged within five.
set route_report $reports/${tag}_drc.rpt
for {set try 1} {1} {incr try} {
  foreach name $no_access {
    set net [pin_net $name]
    if {[dict exists $signatures $net]} { error "RTL ECO: pin $name without access is on held trunk net [$net getName]" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "RTL ECO: [$net getName], the net of $name, loses its wire"
    }
  }
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $route_report -droute_end_iter 8 -verbose 1 } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$try >= 6 || ![llength $pins]} { error "RTL ECO: detailed route failed: $message" }
  foreach {match name} $pins { lappend no_access $name }
  puts "RTL ECO: detailed route stopped on pins without access points ([join $no_access {, }]); route $try of 6"
}

# RESTORE
set changed 0
dict for {net signature} $signatures {
  if {[wire_signature $net] ne $signature} {
    incr changed
    if {$changed <= 10} { puts "held net [$net getName] changed: $signature -> [wire_signature $net]" }
  }
}
if {$changed} { error "RTL ECO: $changed held nets changed their wires" }
rewire $held ROUTED
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
drt::check_drc -output_file $reports/${tag}_check_drc.rpt
puts "RTL ECO: $unrouted nets with pins but no wire"
save_stage ${tag}.odb
if {$unrouted} { error "RTL ECO: $unrouted nets left without a wire" }
