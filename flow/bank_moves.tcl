# BANK CORNERS
# Sourced by flow/global_place.tcl with BANK_LEAVES=1, after global placement and before the scan
# chains are stitched. The plan puts each bank's S1 registers in its pair's channel, where they
# drive the macro's address, enable and write enable pins, and hangs the macro's clock pin on
# their leaf. Left to the placer, the S1 registers of the north banks sat 93 to 173 um from their
# macro's clock pin, too far for one leaf. Fences for them in global placement cost 8 to 11% of
# wire length after legalisation (runs/19_bank_leaves.rst). Instead each bank's S1 registers and
# S1 clock gate move to the channel corner beside the bank's address, enable and clock pins, and
# legalisation spreads them from there.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(1.08 * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[regexp {^u_line_window\.g_bank\\?\[(\d+)\\?\]\.u_bank\.u_macro$} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
if {[dict size $banks] != 8} { error "bank corners: [dict size $banks] bank macros found, not 8" }
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^u_line_window\.g_bank\\?\[(\d+)\\?\]\.(s1_|u_s1_gate\.)} [$inst getName] -> bank]} {
    dict lappend members $bank $inst
  }
}
dict for {bank macro} $banks {
  set orient [$macro getOrient]
  if {$orient ni {MY R0}} { error "bank corners: bank $bank is $orient" }
  set high ""
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr_in\[\d+\]|ce_in|we_in|clk)$} [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {$high eq "" || $y > $high} { set high $y }
  }
  if {$high eq ""} { error "bank corners: no address or clock pin on bank $bank" }
  # MY faces east, R0 west: the corner lies just outside the pin edge, below the highest pin.
  set box [$macro getBBox]
  set x [expr {$orient eq "MY" ? [$box xMax] + $halo + int(2 * $dbu) : [$box xMin] - $halo - int(4 * $dbu)}]
  set y [expr {$high - int(3 * $dbu)}]
  foreach inst [dict get $members $bank] {
    $inst setLocation $x $y
  }
  puts [format "bank corner %d: %d instances moved to (%.2f %.2f), highest pin at %.2f um" $bank \
    [llength [dict get $members $bank]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$high / double($dbu)}]]
}
