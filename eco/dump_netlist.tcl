# Writes the logical netlist of a database as text for eco/rtl_eco.py: one line for each port
# (P name direction net) and each instance with signal pins (I name master pin:direction:net ...).
# DUMP_DB names the database, DUMP_OUT the text file.
source flow/setup.tcl
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out "P\t[$bterm getName]\t[$bterm getIoType]\t$name"
}

foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    lappend pins "[$mterm getName]:[$mterm getIoType]:$name"
  }
  if {[llength $pins] == 0} continue
  set location [$inst getLocation]
  puts $out "I\t[$inst getName]\t[[$inst getMaster] getName]\t[lindex $location 0]\t[lindex $location 1]\t[join $pins \t]"
}
close $out
puts "dump: [$block getName] written to $::env(DUMP_OUT)"
