source flow/setup.tcl
open_stage 2_pdn.odb

# The HB delay cells are kept for hold repair after the clock tree, so that
# the placement's repairs do not take them as buffers.
set_dont_use [get_lib_cells HB*]

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block. Each load gets
# its own before placement.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0 $tie
}

# GLOBAL PLACEMENT
# Placement is driven by func timing, with scan_en and test_mode held at 0 as
# sign-off's func mode holds them. The flow SDC leaves both free for shift hold
# repair, and their 1 GHz setup to every SE pin would otherwise be the worst
# path of the block and take over the timing-driven net weights.
set_case_analysis 0 [get_ports {scan_en test_mode}]
source flow/rule_padding.tcl

# The cells cover about a fifth of the core left by the macros. At a target density of 0.6 they
# packed into the south band and the spine, where the first detailed route left most of its
# markers on M2 and M3.
global_placement -timing_driven -density 0.45

# BANK CORNERS
# A trial, with BANK_LEAVES=1 (runs/19_bank_leaves.rst).
if {[info exists ::env(BANK_LEAVES)] && $::env(BANK_LEAVES)} {
  set block [ord::get_db_block]
  source flow/bank_moves.tcl
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# Tie cells, scan buffers and the placer's own buffers join the supply nets.
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports {scan_en test_mode}]

save_stage 3_gpl.odb
