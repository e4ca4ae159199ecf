# BANK LEAVES
# Sourced by flow/cts.tcl after the macros' clock pins have gone onto leaves, with BANK_LEAVES=1.
# The plan hangs each bank's clock pin on the leaf that drives its own S1 registers. Where ungated
# input registers of a macro stand within 15 um of its clock pin, as flow/bank_moves.tcl places
# each bank's s1_ce, the macro and those registers get a leaf buffer of their own beside them.
# Clock gates stay where the tree builder put them: the S1 gate's registers hang two buffer levels
# below it, and with the gate on a bank leaf they came 130 ps after the latest register of the
# rest of the tree. The bank leaves of one parent net, the input net of the leaf driver of the
# nearest such register, hang on a feed buffer beside the parent's driver, fed from its input net.
set bank_reach [expr {15 * $dbu}]
set bank_leaves 0
set bank_feeds 0
set feeds {}
dict for {iterm root} $macro_clocks {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found mx my
  set companions {}
  foreach register [input_registers $macro] {
    foreach pin [$register getITerms] {
      if {[clock_role $pin] ne "register" || [$pin getNet] eq "NULL"} continue
      if {[tree_root [$pin getNet]] ne $root} continue
      lassign [$pin getAvgXY] found x y
      set distance [expr {abs($x - $mx) + abs($y - $my)}]
      if {$distance <= $bank_reach} { dict set companions $pin $distance }
    }
  }
  if {![dict size $companions]} continue
  set nearest [lindex [lsort -stride 2 -index 1 -real $companions] 0]
  set leaf_driver [[[$nearest getNet] getFirstOutput] getInst]
  if {![dict exists $::buffer_masters [[$leaf_driver getMaster] getName]]} {
    error "bank leaves: [$leaf_driver getName] drives the leaf of [[$nearest getInst] getName] and is no buffer"
  }
  set parent [[$leaf_driver findITerm A] getNet]
  # The bank leaves of one parent net hang on a feed buffer beside the parent's driver, fed from
  # the same net: on the parent net itself, four far bank leaves slowed it and every leaf under it,
  # and the bank leaves came 60 ps after the other leaves' latest registers. With a copy of the
  # parent's driver (BUFx12f) and BUFx8 bank leaves, they were still the latest registers of the
  # tree, 29 ps after the balance target; the feed is a BUFx16f and the leaves BUFx12f.
  if {![dict exists $feeds $parent]} {
    set parent_driver [[$parent getFirstOutput] getInst]
    if {![dict exists $::buffer_masters [[$parent_driver getMaster] getName]]} {
      error "bank leaves: [$parent_driver getName] drives [$parent getName] and is no buffer"
    }
    incr bank_feeds
    set feed_name bank_feed_$bank_feeds
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $feed_name]
    $feed setLocation {*}[$parent_driver getLocation]
    $feed setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block ${feed_name}_clk]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect [[$parent_driver findITerm A] getNet]
    [$feed findITerm Y] connect $feed_net
    dict set feeds $parent $feed_net
    puts "  $feed_name: beside [$parent_driver getName] for the bank leaves of [$parent getName]"
  }
  set parent [dict get $feeds $parent]
  set pins [concat [list $iterm] [dict keys $companions]]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  incr bank_leaves
  set name bank_leaf_$bank_leaves
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
  }
  puts [format "  %s: leaf %s beside its clock pin, fed from %s, with %s" [$macro getName] $name \
    [$parent getName] [join [lmap pin [dict keys $companions] { expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"} }] {, }]]
}
puts "Bank leaves: $bank_leaves"
detailed_placement

