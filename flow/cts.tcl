source flow/setup.tcl
set ::clock_tree_built 0
open_stage 3_place.odb
set block [ord::get_db_block]

source flow/clock_common.tcl

# PADDING
source flow/rule_padding.tcl

estimate_parasitics -placement
report_corners "Placed timing"
set instances_placed [llength [$block getInsts]]

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, clocked well ahead of their
# registers. Their clock pins come off before the tree and go onto a leaf of their own input
# registers after it, so that a macro and its registers see about the same arrival.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [clock_role $iterm] ne "register"} continue
    dict set macro_clocks $iterm [tree_root [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock pins of [dict size $macro_clocks] macros taken off the tree"

# CLOCK TREE
# Clock wires above the leaves are routed on M6 and M7, so the tree is built with their
# figures rather than the platform's clock estimate.
set_wire_rc -clock -layers {M6 M7}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets
set instances_tree [expr {[llength [$block getInsts]] - $instances_placed}]
detailed_placement

# MACRO CLOCK LEAVES
# Each macro hangs on the leaf that clocks registers driving its inputs and whose driver is
# nearest the macro's clock pin. Where those registers sit behind a clock gate, the leaf that
# clocks the gate stands in. When no such leaf ends within 20 um of the pin, the nearest leaf
# of the macro's clock takes it, because a long leaf wire would delay the macro's clock and
# cost thousands of hold buffers at its inputs.
proc register_leaf {register root} {
  foreach iterm [$register getITerms] {
    if {[clock_role $iterm] eq "register"} { set net [$iterm getNet] }
  }
  while {[info exists net] && $net ne "NULL"} {
    set top [tree_root $net]
    if {$top eq $root} { return $net }
    set driver [$top getFirstOutput]
    if {$driver eq "NULL"} break
    unset net
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [clock_role $iterm] eq "gate"} { set net [$iterm getNet] }
    }
  }
  return NULL
}

proc input_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} break
      if {[dict exists $::repeater_masters [[$inst getMaster] getName]]} {
        set driver "NULL"
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set driver [[$input getNet] getFirstOutput] }
        }
        continue
      }
      foreach pin [$inst getITerms] {
        if {[clock_role $pin] eq "register"} { dict incr registers $inst }
      }
      break
    }
  }
  return [dict keys $registers]
}

proc driver_distance {net iterm} {
  lassign [$iterm getAvgXY] found x y
  lassign [[$net getFirstOutput] getAvgXY] found dx dy
  expr {abs($dx - $x) + abs($dy - $y)}
}

proc nearest_leaf {candidates iterm} {
  set best ""
  dict for {net count} $candidates {
    set distance [driver_distance $net $iterm]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  return $best
}

lassign [clock_tree_nets] upper_nets leaf_nets
set dbu [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]
dict for {iterm root} $macro_clocks {
  set macro [$iterm getInst]
  set candidates {}
  foreach register [input_registers $macro] {
    set leaf [register_leaf $register $root]
    if {$leaf ne "NULL"} { dict incr candidates $leaf }
  }
  set best [nearest_leaf $candidates $iterm]
  set basis "its input registers' leaf"
  if {$best eq "" || [lindex $best 0] > $reach} {
    set basis "nearest leaf, no input register's leaf within reach"
    set candidates {}
    foreach net $leaf_nets {
      if {[tree_root $net] eq $root} { dict set candidates $net 0 }
    }
    set best [nearest_leaf $candidates $iterm]
  }
  lassign $best distance leaf
  $iterm connect $leaf
  puts [format "  %s on %s (%s), driver %.1f um away" \
    [$macro getName] [$leaf getName] $basis [expr {$distance / double($dbu)}]]
}

# BANK LEAVES
# A trial, with BANK_LEAVES=1 (runs/19_bank_leaves.rst): each bank macro and its s1_ce register
# get a leaf of their own.
if {[info exists ::env(BANK_LEAVES)] && $::env(BANK_LEAVES)} {
  source flow/cts_bank_leaves.tcl
}

# LEAF SLEW
# Sign-off holds clock pins to 60 ps of slew at the typical corner, which the tree misses where
# a leaf reaches pins far from its driver, most of all at macros hung on a distant leaf. Clock
# pins over 75 ps at the slow corner get a buffer next to them, behind a buffer at the leaf's
# driver, or a stronger driver where they lie near it. One round suffices: the timer keeps the
# slews of moved pins from before their buffers until the database is read again.
source flow/clock_balance.tcl
set_propagated_clock [all_clocks]
set instances_before_slew [llength [$block getInsts]]
repair_clock_leaf_slew 75 1
puts "Instances added by leaf slew repair: [expr {[llength [$block getInsts]] - $instances_before_slew}]"
puts "Instances added by the tree: $instances_tree"
report_cts
save_stage 4_1_tree.odb
