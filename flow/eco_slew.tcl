source flow/setup.tcl
set ::clock_tree_built 1
# SLEW ECO
# On a routed database and its own extraction (SLEW_STAGE names both, ${stage}.odb and
# ${stage}.spef), every driver of a pin over the Liberty slew limit at the slow corner takes the
# SLVT twin of its master, of the same footprint, so that no cell moves and no wire changes.
# The settle and hold steps of the local trunk route lengthened a few nets, and one repeater
# drives 83 um to its load (runs/16_settle_and_space.rst). The database is written as
# ${stage}_slew.odb; the step fails if a pin is still over the limit afterwards, or if a driver
# has no such twin.
set stage $::env(SLEW_STAGE)
open_stage $stage.odb
set block [ord::get_db_block]
set spef $build_dir/$stage.spef
if {![file exists $spef]} { error "slew ECO: no extraction at $spef" }
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef

proc over_limit {} {
  # report_check_types prints one line a violating pin; it is read back as text.
  utl::teeStringBegin
  report_check_types -max_slew -violators -corner slow
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} { lappend pins $name }
  }
  if {[llength $pins] == 0 && [regexp {VIOLATED} $text]} { error "slew ECO: unparsed slew report:\n$text" }
  return $pins
}

set before [over_limit]
puts "Slew ECO: [llength $before] pins over the limit at the slow corner before"
set swapped {}
foreach name $before {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst_name [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $swapped $inst_name]} continue
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_SL" new]} {
      error "slew ECO: [$master getName] of $inst_name has no threshold voltage suffix"
    }
    if {$new eq [$master getName]} { error "slew ECO: $inst_name is SLVT already and still drives $name over the limit" }
    set other [[ord::get_db] findMaster $new]
    if {$other eq "NULL"} { error "slew ECO: no master $new for $inst_name" }
    if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
      error "slew ECO: $new and [$master getName] differ in size"
    }
    $inst swapMaster $other
    dict set swapped $inst_name 1
    puts "Slew ECO: $inst_name [$master getName] -> $new, for $name"
  }
}
set after [over_limit]
report_check_types -max_slew -violators -corner slow
puts "Slew ECO: [dict size $swapped] drivers swapped, [llength $after] pins over the limit after"
puts [format "Slew ECO: setup WNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
if {[llength $after]} { error "slew ECO: [llength $after] pins still over the limit" }
save_stage ${stage}_slew.odb
