# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set database [setting CLASSES_DB build/gpm_refine/final/gpm_refine.odb]
set spef [setting CLASSES_SPEF build/gpm_refine/final/gpm_refine_ss.spef]
set sdc [setting CLASSES_SDC constraints/gpm_refine_func.sdc]
set threshold [setting CLASSES_BELOW 30]
set report_file [setting CLASSES_OUT build/own_checks/gpm_refine/path_classes.txt]

foreach file [list $database $sdc [expr {$spef eq "estimate" ? $sdc : $spef}]] {
  if {![file exists $file]} {
    puts "path_classes: FAIL: $file does not exist"
    exit 1
  }
}

# READ DESIGN AT SS
foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
if {$spef eq "estimate"} {
  source $::env(RC_FILE)
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# ENDPOINTS BY CLASS
# A class is the unit of the worst path's start and the unit of its end; the
# lanes count as one unit. Hold cells on the path are summed, since they can
# stand on a segment that a long path shares.
proc unit {name} {
  if {[regexp {^(g_lane\[\d+\]\.)?u_[a-z0-9_]+} $name unit]} {
    return [regsub {\[\d+\]} $unit {[*]}]
  }
  return "(port)"
}

set classes [dict create]
set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $threshold] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set hold 0.0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {$previous ne "" && [regexp {(^|/)hold\d+/Y$} [get_full_name [get_property $point pin]]]} {
      set hold [expr {$hold + $arrival - $previous}]
    }
    set previous $arrival
  }
  set key "[unit $start] -> [unit $end]"
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 1e9 0.0]
  }
  lassign [dict get $classes $key] count worst hold_max
  dict set classes $key [list [incr count] [expr {min($worst, $slack)}] [expr {max($hold_max, $hold)}]]
  incr endpoints
}

# REPORT
file mkdir [file dirname $report_file]
set lines [list "Endpoints with setup slack under $threshold ps at SS, by class" \
  "database $database, parasitics $spef, constraints $sdc" "" \
  [format "%-58s %9s %11s %14s" class endpoints "worst (ps)" "hold cells (ps)"]]
set order [lsort -integer -decreasing -index 0 [lmap key [dict keys $classes] { list [lindex [dict get $classes $key] 0] $key }]]
set worst_all ""
foreach entry $order {
  set key [lindex $entry 1]
  lassign [dict get $classes $key] count worst hold_max
  lappend lines [format "%-58s %9d %11.1f %14.1f" $key $count $worst $hold_max]
  if {$worst_all eq "" || $worst < $worst_all} {
    set worst_all $worst
  }
}
lappend lines "" "endpoints in all: $endpoints" "worst slack: [expr {$worst_all eq "" ? "none under the threshold" : [format %.1f $worst_all]}]"
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
