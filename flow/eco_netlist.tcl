source [file join [file dirname [info script]] load.tcl]

# CONNECTIONS
# One line for each connected cell pin and port: the cone comparison reads
# the two synthesized netlists flat, in the names that the database uses.
set block [ord::get_db_block]
set out [open [setting NETLIST_DUMP] w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts $out "pin\t$name\t$master\t[[$iterm getMTerm] getName]\t$direction\t[$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]
  puts $out "port\t[$bterm getName]\t$direction\t[$net getName]"
}
close $out
