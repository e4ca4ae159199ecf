source flow/setup.tcl
# Port budgets follow the tree, so the constraints are read with the tree built.
set ::clock_tree_built 1
open_stage 4_2_balance.odb
set block [ord::get_db_block]
source flow/clock_common.tcl
source flow/rule_padding.tcl
# Clock wires are routed on M6 and M7, so their estimate uses those layers, as the tree did.
set_wire_rc -clock -layers {M6 M7}

# TRUNK RULE
# Nets above the leaves keep minimum width at double spacing on M6 and M7. The global router
# holds non-leaf clock nets to M6 and M7, apart from the vias at their pins.
lassign [clock_tree_nets] upper_nets leaf_nets
create_ndr -name clock_trunk -width {M6 0.032 M7 0.032} -spacing {M6 0.064 M7 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $upper_nets { $net setNonDefaultRule $trunk_rule }
puts "Trunk rule on [llength $upper_nets] nets above [llength $leaf_nets] leaf nets"

# TIMING REPAIR
# The constraints were read with the tree built, so port budgets follow it.
estimate_parasitics -placement
report_corners "Timing after the tree"
set instances_before_repair [llength [$block getInsts]]
# Hold keeps 10 ps in hand, since hold inside the block reads a few ps worse at the top.
set hold_margin 10
repair_timing -setup -hold -hold_margin $hold_margin -verbose
set instances_repair [expr {[llength [$block getInsts]] - $instances_before_repair}]

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_corners "Timing after repair"
# Skew is taken over the registers' clock pins, macros aside, at each corner.
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] }
    }
    set times [lsort -real $times]
    puts [format "Clock %-8s %-5s %5d registers  latency %6.1f to %6.1f ps  skew %6.1f ps" $clock $corner \
      [llength $times] [expr {[lindex $times 0] * 1e12}] [expr {[lindex $times end] * 1e12}] \
      [expr {([lindex $times end] - [lindex $times 0]) * 1e12}]]
  }
}
foreach corner {slow fast} {
  puts "\nClock latency at the $corner corner, macros included"
  report_clock_latency -scenes $corner
}
puts "\nInstances added by timing repair: $instances_repair"
report_design_area

save_stage 4_cts.odb
