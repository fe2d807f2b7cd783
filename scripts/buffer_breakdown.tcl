# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set database [setting BUFFER_DB build/gpm_refine/final/gpm_refine.odb]
# The FF file stands beside the SS one, with _ff for _ss.
set spef [setting BUFFER_SPEF [file join [file dirname $database] gpm_refine_ss.spef]]
set synth_netlist [setting BUFFER_SYNTH build/gpm_refine/synth/gpm_refine.v]
set sdc [setting BUFFER_SDC constraints/gpm_refine_func.sdc]
set report_file [setting BUFFER_OUT build/own_checks/buffers/buffer_breakdown.txt]
set platform $::env(FLOW_HOME)/platforms/asap7

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc fail {message} {
  puts "buffer_breakdown: FAIL: $message"
  exit 1
}

# "estimate" times a stage before extraction from its placement.
set estimate [expr {$spef eq "estimate"}]
foreach file [concat $database $synth_netlist $sdc [expr {$estimate ? {} : [list $spef [string map {_ss.spef _ff.spef} $spef]]}]] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# READ DESIGN AT SS AND FF
# Hold was repaired at both corners, so a hold cell's path is the worst early one of either.
# The kit holds a second SIMPLE library at FF, so each library is named with its date.
set corners {ss ff}
set libraries {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
define_corners {*}$corners
foreach corner $corners {
  set name [string toupper $corner]
  foreach flavor {R L SL} {
    dict for {group ending} $libraries {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${name}_nldm_$ending
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $database
if {!$estimate} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list _ss.spef _$corner.spef] $spef]
  }
}

# The constraints as hold repair saw them: tree built and scan enable free, so that shift paths count too.
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $sdc
if {$estimate} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SYNTHESIZED CELLS
# Every leaf instance of the synthesized netlist, by its flat name without escapes.
set modules {}
set module ""
set handle [open $synth_netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
    dict set modules $module {}
  } elseif {$module ne "" && [regexp {^\s+([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\($} $line -> type name]
            && $type ni {module input output inout wire assign}} {
    dict lappend modules $module [list $type $name]
  }
}
close $handle

proc flat_name {name} {
  return [string map {\\ ""} $name]
}

proc flatten {module prefix} {
  global modules synth_cells
  foreach instance [dict get $modules $module] {
    lassign $instance type name
    if {[dict exists $modules $type]} {
      flatten $type $prefix$name/
    } else {
      dict set synth_cells [flat_name $prefix$name] $type
    }
  }
}

set top [$block getName]
if {![dict exists $modules $top]} {
  fail "no module $top in $synth_netlist"
}
set synth_cells {}
flatten $top ""
if {[dict size $synth_cells] == 0} {
  fail "no cells read from $synth_netlist"
}

# CELLS OF THE LAYOUT
set kept 0
set macros 0
set physical {taps 0 fill 0}
set physical_area {taps 0.0 fill 0.0}
set added {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    CORE_WELLTAP { set kind taps }
    CORE_SPACER { set kind fill }
    default { set kind "" }
  }
  if {$kind ne ""} {
    dict incr physical $kind
    dict set physical_area $kind [expr {[dict get $physical_area $kind] + [cell_area $inst]}]
  } elseif {[dict exists $synth_cells [flat_name [$inst getName]]]} {
    incr kept
    if {[$master isBlock]} {
      incr macros
    }
  } else {
    lappend added $inst
  }
}
set removed [expr {[dict size $synth_cells] - $kept}]
set removed_buffers 0
set present {}
foreach inst [$block getInsts] {
  dict set present [flat_name [$inst getName]] 1
}
dict for {name type} $synth_cells {
  if {![dict exists $present $name] && [regexp {^(BUF|INV|HB)} $type]} {
    incr removed_buffers
  }
}

# LANDMARKS
# The resizer numbers every cell that it makes from one counter, which the
# database keeps from stage to stage, so the numbers give the order in which
# cells were made. Port buffers are made at the start of detailed placement,
# so a rebuffer numbered below them comes from the repair inside global
# placement and one above them from setup repair.
proc number_of {inst} {
  regexp {(\d+)$} [$inst getName] -> number
  return $number
}

set first_port_buffer ""
foreach inst $added {
  if {[regexp {^(input|output)\d+$} [$inst getName]]} {
    set number [number_of $inst]
    if {$first_port_buffer eq "" || $number < $first_port_buffer} {
      set first_port_buffer $number
    }
  }
}
if {$first_port_buffer eq ""} {
  fail "no port buffers in $database, so placement and setup rebuffers cannot be told apart"
}

# CONNECTIVITY
proc output_pin {inst} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[llength $pins] != 1} {
    fail "[$inst getName] has [llength $pins] outputs"
  }
  return $pins
}

proc on_clock_network {inst} {
  return [expr {[llength [get_property [output_pin $inst] clocks]] > 0}]
}

proc signal_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A port buffer may have hold cells or buffers between it and its pin.
proc reaches_port {inst direction} {
  set net [signal_net $inst $direction]
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    if {$direction eq "INPUT"} {
      set next [$net getFirstOutput]
    } else {
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set next [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
    }
    if {$next eq "NULL" || ![regexp {^(BUF|HB)} [[[$next getInst] getMaster] getName]]} {
      return 0
    }
    set net [signal_net [$next getInst] $direction]
  }
  return 0
}

# Chain ports face the abutted neighbours.
proc port_kind {name} {
  if {[regexp {^chain_(s_valid|s_data|n_credit)} $name]} {
    return "chain ports"
  }
  return "input ports"
}

proc is_macro_pin {pin} {
  set cell [get_cells -of_objects $pin]
  return [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]
}

# A hold cell is put down for the path that it fixes, which is the worst
# early path through it.
proc hold_group {inst} {
  set worst ""
  foreach end [find_timing_paths -through [output_pin $inst] -path_delay min -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return ""
  }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set end_is_port [get_property $end is_port]
  if {!$end_is_port && [get_property [get_property $end liberty_port] name] eq "SI"} {
    return "scan shift paths"
  }
  if {[get_property $start is_port]} {
    return [port_kind [get_full_name $start]]
  }
  if {[is_macro_pin $start]} {
    return "SRAM outputs"
  }
  if {$end_is_port} {
    return "registers to output ports"
  }
  if {[is_macro_pin $end]} {
    return "registers to SRAM inputs"
  }
  set launch [get_full_name [get_property $worst startpoint_clock]]
  set capture [get_full_name [get_property $worst endpoint_clock]]
  if {$launch ne $capture} {
    return "register to register, between clk_core and clk_cfg"
  }
  return "register to register, $launch"
}

# GROUPS
set groups {
  {clock tree} {
    {trunk: roots, repeaters and the split at its end}
    {tree buffers}
    {chain branches: heads, repeaters, taps and leaves}
    {SRAM clock leaves}
    {copies of the tree buffer above an SRAM clock}
    {delay buffers of branch balance}
  }
  {port buffers} {
    {inputs}
    {outputs}
  }
  {chain port cells, fixed} {
    {port buffers}
    {delay cells}
    {output inverters}
    {register taps}
  }
  {hold buffers, by the source of the path} {
    {input ports}
    {chain ports}
    {SRAM outputs}
    {registers to SRAM inputs}
    {registers to output ports}
    {register to register, clk_core}
    {register to register, clk_cfg}
    {register to register, between clk_core and clk_cfg}
    {scan shift paths}
  }
  {slew, capacitance and fanout repair} {
    {buffers of timing-driven global placement}
    {buffers of later repair_design}
    {copies of tie cells}
  }
  {setup repair} {
    {buffers and inverters}
    {rebuilt logic}
  }
  {spare cells} {
    {gates, buffers and inverters}
    {flip-flops}
    {tie cells}
  }
}
set count {}
set area {}
dict for {section rows} $groups {
  foreach row $rows {
    dict set count $section $row 0
    dict set area $section $row 0.0
  }
}

# CLASSIFY
set unplaced {}
foreach inst $added {
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  set section ""
  set row ""
  switch -regexp -- $leaf {
    {^spare_} {
      set section {spare cells}
      set master [[$inst getMaster] getName]
      if {[regexp {^TIE} $master]} {
        set row {tie cells}
      } elseif {[regexp {^SDFH} $master]} {
        set row {flip-flops}
      } else {
        set row {gates, buffers and inverters}
      }
    }
    {^(clk_core_root|clk_cfg_root|clk_core_repeater|clk_core_gates|clk_core_tree)\d+$} {
      lassign {{clock tree} {trunk: roots, repeaters and the split at its end}} section row
    }
    {^clkbuf_} {
      lassign {{clock tree} {tree buffers}} section row
    }
    {^chain_(south|north)_(head|repeater|tap|leaf)\d+$} {
      lassign {{clock tree} {chain branches: heads, repeaters, taps and leaves}} section row
    }
    {^sram_clock\d+$} {
      lassign {{clock tree} {SRAM clock leaves}} section row
    }
    {^sram_parent\d+$} {
      lassign {{clock tree} {copies of the tree buffer above an SRAM clock}} section row
    }
    {^(clock_balance|chain_delay)\d+$} {
      lassign {{clock tree} {delay buffers of branch balance}} section row
    }
    {^chain_(s_valid|s_data_\d+|n_credit|n_valid|n_data_\d+|s_credit)_buffer$} {
      lassign {{chain port cells, fixed} {port buffers}} section row
    }
    {^chain_(s_valid|s_data_\d+|n_credit)_delay_\d+$} {
      lassign {{chain port cells, fixed} {delay cells}} section row
    }
    {^chain_(n_valid|n_data_\d+|s_credit)_inverter$} {
      lassign {{chain port cells, fixed} {output inverters}} section row
    }
    {^chain_(n_valid|n_data_\d+|s_credit)_tap$} {
      lassign {{chain port cells, fixed} {register taps}} section row
    }
    {^input\d+$} {
      if {[reaches_port $inst INPUT]} {
        lassign {{port buffers} inputs} section row
      }
    }
    {^output\d+$} {
      if {[reaches_port $inst OUTPUT]} {
        lassign {{port buffers} outputs} section row
      }
    }
    {^hold\d+$} {
      set section {hold buffers, by the source of the path}
      set row [hold_group $inst]
    }
    {^rebuffer\d+$} {
      if {[number_of $inst] < $first_port_buffer} {
        lassign {{slew, capacitance and fanout repair} {buffers of timing-driven global placement}} section row
      } else {
        lassign {{setup repair} {buffers and inverters}} section row
      }
    }
    {^(load_slew|max_cap|max_length|wire)\d+$} {
      lassign {{slew, capacitance and fanout repair} {buffers of later repair_design}} section row
    }
    {^remap\d+$} {
      lassign {{setup repair} {rebuilt logic}} section row
    }
    {^(.+)_\d+$} {
      # A tie cell that fed too many pins is copied under its own name with the counter added.
      set original [flat_name [string range $name 0 [string last _ $name]-1]]
      if {[[$inst getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
        if {[dict exists $synth_cells $original]} {
          lassign {{slew, capacitance and fanout repair} {copies of tie cells}} section row
        }
      }
    }
  }
  if {$section eq "clock tree" && ![on_clock_network $inst]} {
    set row ""
  }
  if {$row eq "" || ![dict exists $count $section $row]} {
    lappend unplaced "$name ([[$inst getMaster] getName])"
    continue
  }
  dict set count $section $row [expr {[dict get $count $section $row] + 1}]
  dict set area $section $row [expr {[dict get $area $section $row] + [cell_area $inst]}]
}

# TABLE
set total 0
set section_totals [dict create]
set total_area 0.0
set lines [list "Cells that the layout flow added to [file normalize $database]" \
  "beyond the synthesized netlist [file normalize $synth_netlist]." \
  "A hold cell goes by the worst early path through it at SS and FF, from [file tail $sdc] with scan_en free." \
  "" [format "%-58s %7s %12s" group cells "area (um2)"]]
dict for {section rows} $groups {
  set section_count 0
  set section_area 0.0
  foreach row $rows {
    incr section_count [dict get $count $section $row]
    set section_area [expr {$section_area + [dict get $area $section $row]}]
  }
  lappend lines "" [format "%-58s %7d %12.2f" $section $section_count $section_area]
  foreach row $rows {
    lappend lines [format "  %-56s %7d %12.2f" $row [dict get $count $section $row] [dict get $area $section $row]]
  }
  incr total $section_count
  dict set section_totals $section $section_count
  set total_area [expr {$total_area + $section_area}]
}
set placed [expr {$kept - $macros + $total}]
# The spares are planned cells, not a cost of repair or the tree, so the
# ceiling on added cells leaves them out.
set spares [dict get $section_totals {spare cells}]
lappend lines "" [format "%-58s %7d %12.2f" "added in all" $total $total_area] \
  [format "%-58s %7d" "  added by repair, tree and ports (spare cells aside)" [expr {$total - $spares}]] "" \
  [format "%-58s %7d" "synthesized cells, SRAM macros included" [dict size $synth_cells]] \
  [format "%-58s %7d" "  taken out by the flow" $removed] \
  [format "%-58s %7d" "    of which buffers and inverters" $removed_buffers] \
  [format "%-58s %7d" "  kept" $kept] \
  [format "%-58s %7d" "placed cells, without the $macros SRAM macros" $placed] \
  [format "%-58s %7d %12.2f" "well taps (not counted above)" [dict get $physical taps] [dict get $physical_area taps]] \
  [format "%-58s %7d %12.2f" "fill and decap cells (not counted above)" [dict get $physical fill] [dict get $physical_area fill]]

if {$total != [llength $added] - [llength $unplaced]} {
  fail "the groups hold $total cells, but [expr {[llength $added] - [llength $unplaced]}] were placed in them"
}
if {[llength $unplaced] > 0} {
  lappend lines "" "FAIL: [llength $unplaced] added cells fit no group:" {*}[lmap cell [lrange $unplaced 0 49] { string cat "  " $cell }]
}

# CEILINGS
# BUFFER_CEILINGS holds pairs of a figure (added, placed, hold, scan_hold) and its most.
set figures [dict create added [expr {$total - $spares}] placed $placed \
  hold [dict get $section_totals {hold buffers, by the source of the path}] \
  scan_hold [dict get $count {hold buffers, by the source of the path} {scan shift paths}]]
set over 0
lappend lines ""
foreach {figure most} [setting BUFFER_CEILINGS {}] {
  if {![dict exists $figures $figure]} {
    fail "no figure $figure to hold to a ceiling"
  }
  set value [dict get $figures $figure]
  set verdict [expr {$value > $most ? "FAIL" : "pass"}]
  lappend lines [format "%-58s %7d  ceiling %d, %s" "ceiling on $figure" $value $most $verdict]
  if {$value > $most} {
    set over 1
  }
}
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 end] \n]
puts "  report: $report_file"
if {[llength $unplaced] > 0} {
  puts "buffer_breakdown: FAIL: [llength $unplaced] added cells fit no group"
  exit 1
}

if {$over} {
  puts "buffer_breakdown: FAIL: a figure is over its ceiling"
  exit 1
}
puts "buffer_breakdown: [llength $added] added cells in [dict size $groups] groups"
