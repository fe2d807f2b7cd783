# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set database [setting SPARE_DB build/gpm_refine/final/gpm_refine.odb]
set record_file [setting SPARE_RECORD build/gpm_refine/place/spare_cells.tsv]
set report_file [setting SPARE_OUT build/own_checks/gpm_refine/spares/spare_report.txt]

proc fail {message} {
  puts "spare_report: FAIL: $message"
  exit 1
}

# Dont_touch lives only in the database, so a DEF cannot be judged.
if {![string match *.odb $database]} {
  fail "$database is not a database (.odb)"
}
foreach file [list $database $record_file] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# RECORD
# Name, master, location and orientation of every spare cell, as the place
# stage fixed it.
set record {}
set handle [open $record_file]
while {[gets $handle line] >= 0} {
  if {[llength [split $line \t]] != 5} {
    fail "$record_file: line '$line' is not name, master, x, y and orientation"
  }
  set fields [split $line \t]
  dict set record [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
if {[dict size $record] == 0} {
  fail "$record_file lists no spare cells"
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Names are spare_<region>_<cluster>_<kind>_<index>, tie nets spare_<region>_<cluster>_tie_low.
# A read-data hook, spare_hook_read_data_<bit>, is region hook, cluster <bit>.
proc name_parts {name} {
  if {[regexp {^spare_hook_read_data_(\d+)$} $name -> bit]} {
    return [list hook $bit hook]
  }
  if {![regexp {^spare_([a-z_]+)_(\d+)_([a-z0-9]+)_(\d+)$} $name -> region cluster kind index]} {
    return {}
  }
  return [list $region $cluster $kind]
}

# LAYOUT AGAINST THE RECORD
set faults {}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
}
dict for {name inst} $spares {
  if {![dict exists $record $name]} {
    lappend faults "$name is not in the record"
  }
}

proc row_at {box} {
  global block
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
      return $row
    }
  }
  return NULL
}

dict for {name entry} $record {
  lassign $entry master x y orient
  if {[name_parts $name] eq {}} {
    lappend faults "$name in the record is not a spare cell's name"
    continue
  }
  if {![dict exists $spares $name]} {
    lappend faults "$name is missing"
    continue
  }
  set inst [dict get $spares $name]
  set found [[$inst getMaster] getName]
  if {$found ne $master} {
    lappend faults "$name is $found, recorded $master"
  }
  lassign [$inst getLocation] found_x found_y
  if {$found_x != $x || $found_y != $y || [$inst getOrient] ne $orient} {
    lappend faults [format "%s at (%.3f %.3f) %s, recorded (%.3f %.3f) %s" $name \
      [expr {double($found_x) / $dbu}] [expr {double($found_y) / $dbu}] [$inst getOrient] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  set row [row_at [$inst getBBox]]
  if {$row eq "NULL"} {
    lappend faults "$name lies in no row"
  } elseif {([[$inst getBBox] xMin] - [lindex [$row getOrigin] 0]) % [[$row getSite] getWidth] != 0
            || [$inst getOrient] ne [$row getOrient]} {
    lappend faults "$name is off the sites or the orientation of row [$row getName]"
  }
  # The flops stay free for the clock tree builder.
  if {![string match SDFH* $master] && ![$inst isDoNotTouch]} {
    lappend faults "$name is not dont_touch"
  }
}

# TIE NETS
set clusters {}
dict for {name entry} $record {
  lassign [name_parts $name] region cluster
  if {$region ni {"" hook}} {
    dict set clusters spare_${region}_$cluster 1
  }
}
foreach cluster [dict keys $clusters] {
  set net [$block findNet ${cluster}_tie_low]
  if {$net eq "NULL"} {
    lappend faults "tie net ${cluster}_tie_low is missing"
    continue
  }
  if {![$net isDoNotTouch]} {
    lappend faults "tie net ${cluster}_tie_low is not dont_touch"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne "${cluster}_tielo_0"} {
    lappend faults "tie net ${cluster}_tie_low is not driven by ${cluster}_tielo_0"
  }
}

# USED OR LEFT
# A gate is used once an input leaves its tie net or its output drives a
# pin. A flop is used once D leaves the tie net or QN drives more than the
# scan chain, through the chain's hold buffers. A tie is used once its net
# reaches a cell outside its cluster.
proc loads_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc has_loads {net} {
  return [expr {$net ne "NULL" && ([llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0)}]
}

proc cluster_of {inst} {
  return [lrange [name_parts [$inst getName]] 0 1]
}

proc beyond_scan {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} continue
      if {![regexp {^(BUF|HB|INV)} $master] || [string match spare_* [$inst getName]]} {
        return 1
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return 0
}

proc is_used {inst kind tie} {
  # A hook is in use once its B inputs leave the tie net of a cluster.
  if {$kind eq "hook"} {
    return [expr {![string match spare_*_tie_low [[[$inst findITerm B1] getNet] getName]]}]
  }
  if {$tie eq "NULL"} {
    return 1
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  switch $kind {
    tielo {
      if {$output ne $tie || [llength [$tie getBTerms]] > 0} {
        return 1
      }
      foreach iterm [loads_of $tie] {
        if {[cluster_of [$iterm getInst]] ne [cluster_of $inst]} {
          return 1
        }
      }
      return 0
    }
    sdfh {
      return [expr {[[$inst findITerm D] getNet] ne $tie || [beyond_scan $output]}]
    }
    default {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
          return 1
        }
      }
      return [has_loads $output]
    }
  }
}

set rows {}
dict for {name entry} $record {
  lassign [name_parts $name] region cluster kind
  if {$region eq "" || ![dict exists $spares $name]} continue
  set inst [dict get $spares $name]
  set state [expr {[is_used $inst $kind [$block findNet spare_${region}_${cluster}_tie_low]] ? "used" : "left"}]
  lappend rows [list $region $cluster $kind $name [lindex $entry 0] $state]
}

# TABLES
proc count_by {rows key_of} {
  set counts {}
  foreach row $rows {
    set key [{*}$key_of $row]
    dict incr counts "$key [lindex $row 5]"
    dict incr counts "$key all"
  }
  return $counts
}
set lines [list "Spare cells of [file normalize $database]" "against the places in [file normalize $record_file]." ""]
foreach {title key_of} {region {apply {row { format %s_%s [lindex $row 0] [lindex $row 1] }}} kind {apply {row { lindex $row 2 }}}} {
  set counts [count_by $rows $key_of]
  set keys [lsort -unique [lmap row $rows { {*}$key_of $row }]]
  lappend lines [format "%-18s %6s %6s %6s" $title cells used left]
  foreach key $keys {
    lappend lines [format "  %-16s %6d %6d %6d" $key [dict get $counts "$key all"] \
      [expr {[dict exists $counts "$key used"] ? [dict get $counts "$key used"] : 0}] \
      [expr {[dict exists $counts "$key left"] ? [dict get $counts "$key left"] : 0}]]
  }
  lappend lines ""
}
set used [llength [lsearch -all -index 5 $rows used]]
lappend lines [format "%-18s %6d %6d %6d" "all spare cells" [llength $rows] $used [expr {[llength $rows] - $used}]] ""
lappend lines [format "%-34s %-22s %s" cell master state]
foreach row [lsort -index 3 $rows] {
  lassign $row region cluster kind name master state
  lappend lines [format "%-34s %-22s %s" $name $master $state]
}

# REACH
# Manhattan distance from each register of a region (its patterns in
# flow/spares.tcl) to the centre of the nearest cluster of that region
set handle [open [setting SPARE_PLAN flow/spares.tcl]]
set plan_text [read $handle]
close $handle
if {![regexp {\nset spare_regions \{(.*?)\n\}} $plan_text -> region_text]} {
  fail "no spare_regions in [setting SPARE_PLAN flow/spares.tcl]"
}
set centres {}
foreach cluster [dict keys $clusters] {
  set x 0.0
  set y 0.0
  set count 0
  dict for {name inst} $spares {
    if {[string match ${cluster}_* $name]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count > 0} {
    regexp {^spare_([a-z_]+)_\d+$} $cluster -> region
    dict lappend centres $region [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}
set reach_lines [list [format "%-18s %9s %9s %9s %9s" "reach (um)" registers median "95%" max]]
foreach {region patterns clock count} $region_text {
  if {![dict exists $centres $region]} {
    lappend faults "region $region has no cluster in the layout"
    continue
  }
  set distances {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
        break
      }
    }
    if {!$matched} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    foreach centre [dict get $centres $region] {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    lappend distances [expr {$nearest / $dbu}]
  }
  if {[llength $distances] == 0} {
    lappend faults "region $region: no register matches $patterns"
    continue
  }
  set distances [lsort -real $distances]
  set last [expr {[llength $distances] - 1}]
  lappend reach_lines [format "  %-16s %9d %9.1f %9.1f %9.1f" $region [llength $distances] \
    [lindex $distances [expr {$last / 2}]] [lindex $distances [expr {int(0.95 * $last)}]] [lindex $distances end]]
}
lappend reach_lines ""
set table [lsearch -exact $lines [format "%-34s %-22s %s" cell master state]]
set lines [linsert $lines $table {*}$reach_lines]

if {[llength $faults] > 0} {
  lappend lines "" "FAIL: [llength $faults] faults:" {*}[lmap fault $faults { string cat "  " $fault }]
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
set summary [lsearch -exact $lines [format "%-34s %-22s %s" cell master state]]
puts [join [lrange $lines 0 [expr {$summary - 1}]] \n]
puts "  report: $report_file"
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults] > 0} {
  fail "[llength $faults] faults in [dict size $record] spare cells"
}
puts "spare_report: PASS: [llength $rows] spare cells in [dict size $clusters] clusters, $used used"
