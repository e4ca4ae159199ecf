source flow/setup.tcl
set ::clock_tree_built 1
open_stage 4_1_tree.odb
set block [ord::get_db_block]
source flow/clock_common.tcl
source flow/clock_balance.tcl
source flow/rule_padding.tcl
# Clock wires are routed on M6 and M7, so their estimate uses those layers, as the tree did.
set_wire_rc -clock -layers {M6 M7}

# CLOCK BALANCE
# Skew at the clk registers is held to 80 ps. The tree balances gated branches of different depth
# only coarsely, so leaves that come early get buffers of delay. Each buffer at a leaf's driver
# adds about 15 ps at the slow corner (measured on the first trials of this stage).
set_propagated_clock [all_clocks]
set instances_before [llength [$block getInsts]]
balance_clock_leaves clk 50 15
puts "Instances added by the balance: [expr {[llength [$block getInsts]] - $instances_before}]"
detailed_placement
save_stage 4_2_balance.odb
