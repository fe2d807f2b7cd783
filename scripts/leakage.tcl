# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set database [setting LEAKAGE_DB build/gpm_refine/final/gpm_refine.odb]
set sdc [setting LEAKAGE_SDC constraints/gpm_refine_func.sdc]
set report_file [setting LEAKAGE_OUT build/own_checks/gpm_refine/leakage.txt]
set corners {ss tt}

foreach file [list $database $sdc] {
  if {![file exists $file]} {
    puts "leakage: FAIL: $file does not exist"
    exit 1
  }
}

# READ DESIGN
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $database
read_sdc $sdc

# LEAKAGE BY CORNER
# Leakage needs no activity. The SRAM views are typical only, so the macros
# read the same at every corner.
file mkdir [file dirname $report_file]
set lines [list "leakage of $database (mW)" ""]
foreach corner $corners {
  set power_file [file rootname $report_file]_$corner.rpt
  report_power -corner $corner > $power_file
  set found {}
  foreach line [split [read [set handle [open $power_file]]] "\n"] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group leakage]} {
      dict set found $group [expr {1e3 * $leakage}]
    }
  }
  close $handle
  if {![dict exists $found Total] || ![dict exists $found Macro]} {
    puts "leakage: FAIL: no Total or Macro row in $power_file"
    exit 1
  }
  set total [dict get $found Total]
  set macro [dict get $found Macro]
  lappend lines [format "%s: %8.3f in all, %8.3f in the SRAM macros, %8.3f in standard cells" \
    $corner $total $macro [expr {$total - $macro}]]
}
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
