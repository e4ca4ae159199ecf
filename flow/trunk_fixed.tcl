source flow/setup.tcl
set ::clock_tree_built 1
# FIXED TRUNK REPAIR
# On the space steps' database (FIXED_INPUT, in the build folder), the detailed router repairs the
# spacing that sign-off's routing check finds beside the trunk metal, with the trunk nets as
# ordinary nets whose wires are FIXED. The earlier steps held the trunk metal as boxes of one
# special net, with the trunk pins disconnected; the router then judged the corner spacing and
# end-of-line rules of M2 to M5 against that metal only in part, and not at all between two
# trunk nets, and sign-off's routing check found 174 items and its DRC 49 markers there
# (runs/16_settle_and_space.rst). A FIXED wire keeps its net and its pins, so every rule is judged
# as sign-off judges it, and the router rips up and routes again only the ordinary wires beside it.
#   1. The router's own check (check_drc, every net ordinary and ROUTED, as in sign-off) lists the
#      markers of the input database.
#   2. Every trunk net is made FIXED, except the trunk nets that a marker names with another trunk
#      net: both stay ROUTED, since a marker between two FIXED wires is never repaired.
#   3. The nets that the markers name, other than the FIXED trunk nets, get guides by global
#      routing with their wires set aside, and keep their wires: global routing passes over a net
#      that has a wire, and the detailed router repairs no net without guides. In a first run
#      (runs/17_fixed_trunks.rst) the input database held guides for 40 nets only, and the markers
#      stayed at 97 from the first round to the second. Then the detailed router, stopping on pins
#      without an access point as the space step does.
#   4. The trunk nets are ROUTED again; each FIXED net's wire must be as it was, and the router's
#      check lists the markers of the output database.
# The database is written as FIXED_OUTPUT; the trunk rule is judged afterwards by the routed audit.
set input $::env(FIXED_INPUT)
set output $::env(FIXED_OUTPUT)
open_stage $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $build_dir/reports
file mkdir $reports
source flow/clock_common.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set tag [file rootname $output]

# The wire signature of trunk_first.tcl: the count of the wire's shapes and a checksum of their
# corners.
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

# The wire type of a net's paths, as the decoder reads it: the router takes a net as FIXED only
# from its encoded paths, not from dbNet::setWireType.
proc path_type {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  return [$decoder getWireType]
}

# Writes the nets' wires again with the given type: the design is written as DEF, each net's
# wiring statement is cut from it, the nets lose their wires, and a DEF of those statements alone,
# with the type replaced, is read back, as sign-off reads its nets.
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
  if {$start < 0 || $stop < 0} { error "fixed trunks: no NETS section in the written DEF" }
  set entries {}
  set found 0
  # Each entry runs from '- name' to ' ;' at a line's end; a wiring statement starts at '+ ROUTED'
  # or '+ FIXED' and ends at the next '+' property or at the entry's end.
  foreach entry [regexp -all -inline -indices -line {^\s*- \S+} [string range $text $start $stop]] {
    lassign $entry from to
    incr from $start
    incr to $start
    set name [string trim [string range $text [expr {[string first "-" $text $from] + 1}] $to]]
    if {![dict exists $names $name]} continue
    set end [string first " ;" $text $to]
    set body [string range $text $to $end]
    if {![regexp {\+ (ROUTED|FIXED) (.*?)(\n\s*\+ |$)} $body -> old wiring]} {
      error "fixed trunks: net $name has no wiring statement in the written DEF"
    }
    append entries "- $name + $type $wiring ;\n"
    incr found
  }
  if {$found != [dict size $names]} { error "fixed trunks: $found of [dict size $names] nets found in the written DEF" }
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
      error "fixed trunks: [$net getName] read back as [wire_signature $net], not $signature"
    }
    if {[path_type $net] ne $type} { error "fixed trunks: [$net getName] read back as [path_type $net], not $type" }
  }
  puts "Fixed trunks: [dict size $signatures] nets rewired as $type"
}

# Returns the markers of a check_drc report as a list of {type layer nets}.
proc read_markers {file} {
  set channel [open $file]
  set markers {}
  set type ""
  set nets {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} { lappend nets $name }
      }
    } elseif {[regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
      lappend markers [list $type $layer $nets]
    } elseif {[string trim $line] ne ""} {
      close $channel
      error "fixed trunks: unparsed line in $file: $line"
    }
  }
  close $channel
  return $markers
}

proc check {title file} {
  drt::check_drc -output_file $file
  set markers [read_markers $file]
  set by_type {}
  foreach marker $markers { dict incr by_type "[lindex $marker 0]/[lindex $marker 1]" }
  puts "Fixed trunks, $title: [llength $markers] router markers"
  dict for {key count} $by_type { puts [format "  %-32s %5d" $key $count] }
  return $markers
}

# TRUNK NETS
lassign [clock_tree_nets] trunk_nets leaf_nets
set trunk_set {}
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} continue
  dict set trunk_set [$net getName] $net
}
set before [check "input" $reports/${tag}_before_drc.rpt]

# 2. Trunk nets that a marker names with another trunk net stay ROUTED.
set free {}
foreach marker $before {
  set trunks [lmap name [lindex $marker 2] { expr {[dict exists $trunk_set $name] ? $name : [continue]} }]
  if {[llength [lsort -unique $trunks]] > 1} {
    foreach name $trunks { dict set free $name 1 }
  }
}
set fixed {}
dict for {name net} $trunk_set {
  if {![dict exists $free $name]} { lappend fixed $net }
}
puts "Fixed trunks: [dict size $trunk_set] trunk nets with wires, [llength $fixed] made FIXED,\
 [dict size $free] left ROUTED beside another trunk ([join [dict keys $free] {, }])"
set signatures {}
foreach net $fixed { dict set signatures $net [wire_signature $net] }
rewire $fixed FIXED

# 3. ROUTE
set named {}
foreach marker $before {
  foreach name [lindex $marker 2] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "fixed trunks: a marker names $name, which is no net" }
    if {[dict exists $signatures $net] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} continue
    dict set named $net 1
  }
}
set detached {}
foreach net [dict keys $named] {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set wire [$net getWire]
  $wire detach
  dict set detached $net $wire
}
puts "Fixed trunks: [dict size $detached] nets named by the markers get guides"
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
global_route -congestion_report_file $reports/${tag}_congestion.rpt -allow_congestion -congestion_iterations 10 -verbose
set guided 0
dict for {net wire} $detached {
  if {[llength [$net getGuides]]} { incr guided }
  if {[$net getWire] ne "NULL"} { error "fixed trunks: [$net getName] was given a wire by global routing" }
  $wire attach $net
}
if {$guided != [dict size $detached]} { error "fixed trunks: $guided of [dict size $detached] named nets got guides" }

# The pin names of no-access stops, as in trunk_first.tcl.
proc pin_net {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} { error "fixed trunks: $name is no pin name" }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "fixed trunks: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "fixed trunks: no net on $name" }
  return [$iterm getNet]
}
set no_access {}
set route_report $reports/${tag}_route_drc.rpt
set end_iteration [expr {[info exists ::env(FIXED_ITERATIONS)] ? $::env(FIXED_ITERATIONS) : 20}]
for {set try 1} {1} {incr try} {
  foreach name $no_access {
    set net [pin_net $name]
    if {[dict exists $signatures $net]} { error "fixed trunks: pin $name without access is on FIXED trunk net [$net getName]" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "no access point: [$net getName], the net of $name, loses its wire"
    }
  }
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $route_report -droute_end_iter $end_iteration -verbose 1 } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$try >= 6 || ![llength $pins]} { error "fixed trunks: detailed route failed: $message" }
  foreach {match name} $pins { lappend no_access $name }
  puts "detailed route stopped on pins without access points ([join $no_access {, }]); route $try of 6"
}

# 4. RESTORE
set changed 0
dict for {net signature} $signatures {
  if {[wire_signature $net] ne $signature} {
    incr changed
    if {$changed <= 10} { puts "FIXED net [$net getName] changed: $signature -> [wire_signature $net]" }
  }
}
if {$changed} { error "fixed trunks: $changed FIXED trunk nets changed their wires" }
rewire $fixed ROUTED
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
set after [check "output" $reports/${tag}_after_drc.rpt]
puts "Fixed trunks: [llength $before] router markers before, [llength $after] after, $unrouted nets with pins but no wire"
save_stage $output
