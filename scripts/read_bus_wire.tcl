# Routed wire of the buses that the SRAM read registers drive, by macro group
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUPS
# The read strips are the floorplan's regions <macro>_read. A bus is every net
# from a register whose D a macro drives, through the buffers and inverters
# that repair put on it, up to the logic that reads it. Hold registers of a
# half, which a strip may hold as well, are not read registers.
set groups {
  "side A tiles" u_pred_a*_read
  "side B tiles" u_pred_b*_read
  "source"       u_source_read
  "weights"      u_weight_read
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set report [open $::env(WIRE_OUT) w]
set failed 0
foreach {group pattern} $groups {
  set regions {}
  set registers 0
  set total 0
  set counted [dict create]
  foreach region [$block getRegions] {
    if {![string match $pattern [$region getName]]} {
      continue
    }
    lappend regions [$region getName]
    foreach inst [$region getRegionInsts] {
      set data [$inst findITerm D]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
      }
      set from_macro 0
      foreach pin [[$data getNet] getITerms] {
        if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] isBlock]} {
          set from_macro 1
        }
      }
      if {!$from_macro} {
        continue
      }
      incr registers

      # The register's output nets, then those of each repeater on them
      set cells [list $inst]
      while {[llength $cells]} {
        set cell [lindex $cells 0]
        set cells [lrange $cells 1 end]
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set net [$output getNet]
          if {[dict exists $counted [$net getName]]} {
            continue
          }
          set wire [$net getWire]
          if {$wire eq "NULL"} {
            puts "read_bus_wire: FAIL: net [$net getName] of $group has no routed wire"
            set failed 1
            continue
          }
          dict set counted [$net getName] 1
          incr total [$wire getLength]
          foreach load [$net getITerms] {
            if {$load ne $output && [repeater [$load getInst]]} {
              lappend cells [$load getInst]
            }
          }
        }
      }
    }
  }
  if {$registers == 0} {
    puts "read_bus_wire: FAIL: no read register in a strip matching $pattern"
    set failed 1
    continue
  }
  set line [format "%-13s %-30s %4d registers %5d nets %9.0f um %6.1f um a register" $group [join [lsort $regions] ,] \
    $registers [dict size $counted] [expr {double($total) / $dbu}] [expr {double($total) / $dbu / $registers}]]
  puts $report $line
  puts $line
}
close $report
exit $failed
