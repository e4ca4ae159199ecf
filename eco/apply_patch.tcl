# PATCH
# Lines of eco/rtl_eco.py: 'C name master x y pin=kind:net ...' adds a cell at a first location,
# 'R instance pin kind:net' moves a pin to another net. A kind is db (a net of this database) or
# eco (a net that the patch adds).
proc patch_net {reference} {
  set split [string first : $reference]
  set kind [string range $reference 0 [expr {$split - 1}]]
  set name [string range $reference [expr {$split + 1}] end]
  if {$kind eq "db"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "RTL ECO: no net $name in the database" }
    return $net
  }
  if {$kind ne "eco"} { error "RTL ECO: unknown net reference $reference" }
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

set db [ord::get_db]
set added {}
set moved 0
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    C {
      lassign $fields - name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "RTL ECO: no master $master_name" }
      set inst [odb::dbInst_create $block $master $name]
      if {[info exists ::eco_place] && $::eco_place} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      foreach connection [lrange $fields 5 end] {
        set split [string first = $connection]
        set pin [string range $connection 0 [expr {$split - 1}]]
        set reference [string range $connection [expr {$split + 1}] end]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "RTL ECO: $master_name has no pin $pin" }
        $iterm connect [patch_net $reference]
      }
      lappend added $inst
    }
    R {
      lassign $fields - inst_name pin reference
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "RTL ECO: no instance $inst_name" }
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect [patch_net $reference]
      incr moved
    }
    default { error "RTL ECO: unparsed patch line: $line" }
  }
}
close $channel
global_connect
puts "RTL ECO: [llength $added] cells added, $moved pins moved to new nets"

# Cells left driving nothing go, and so do the cells that then drive nothing, registers, clock
# gates and macros aside. The clock tree's dummy loads (clkload*) drive nothing by design and
# balance its branches, so no cell with an input on a clock net goes.
set removed 0
for {set pass 1} {1} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|TAP|FILLER|DECAP)} [$master getName]]} continue
    set outputs 0
    set used 0
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {![$iterm isOutputSignal]} {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { incr used }
    }
    if {$outputs && !$used && !$clocked} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead { odb::dbInst_destroy $inst }
  incr removed [llength $dead]
}
set nets_removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts "RTL ECO: $removed cells left driving nothing removed, $nets_removed nets with no pins removed"

