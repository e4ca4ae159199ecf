# CLOCK TREE HELPERS
# Sourced by the clock tree stages and the ECO: cell roles, the walk of the clock network from
# the ports, and the slack summary of both corners.

# CELL ROLES
set buffer_masters {}
set repeater_masters {}
foreach cell [get_lib_cells *] {
  if {[get_property $cell is_buffer]} {
    dict set buffer_masters [get_name $cell] 1
    dict set repeater_masters [get_name $cell] 1
  }
  if {[get_property $cell is_inverter]} { dict set repeater_masters [get_name $cell] 1 }
}

# Returns register for a register or macro clock pin, gate for the clock input of a clock
# gate, and nothing for any other pin.
proc clock_role {iterm} {
  set port [get_lib_pins -quiet [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  if {![llength $port] || ![get_property [lindex $port 0] is_clock]} { return "" }
  if {[get_property [lindex $port 0] is_register_clock]} { return register }
  return gate
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Returns the net at the top of a buffer chain, which a port, a clock gate or other logic drives.
proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![dict exists $::buffer_masters [[$inst getMaster] getName]]} break
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return $net
}

# Walks down from the clock ports through buffers, inverters and clock gates. A net that reaches
# any other pin (a register, a clock gate, a macro or logic) is a leaf, and the others lie above it.
proc clock_tree_nets {} {
  set leaves {}
  set upper {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [[$::block findBTerm [get_full_name $source]] getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $leaves $net] || [dict exists $upper $net]} continue
    set sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $::repeater_masters [[$inst getMaster] getName]]} {
        lappend queue {*}[output_nets $inst]
        continue
      }
      set sink 1
      if {[clock_role $iterm] eq "gate"} { lappend queue {*}[output_nets $inst] }
    }
    dict set [expr {$sink ? "leaves" : "upper"}] $net 1
  }
  return [list [dict keys $upper] [dict keys $leaves]]
}

proc report_corners {title} {
  puts "\n$title"
  foreach corner {slow fast} {
    puts [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
}
