# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set design [setting CLOCK_INPUT build/gpm_refine/final/gpm_refine.def]
# The TT and FF files stand beside the SS one, with _tt and _ff for _ss, or
# TT.spef and FF.spef for SS.spef as sign-off writes its extraction.
set spef [setting CLOCK_SPEF build/signoff/gpm_refine/parasitics/SS.spef]
proc corner_spef {spef corner} {
  return [string map [list _ss.spef _$corner.spef /SS.spef /[string toupper $corner].spef] $spef]
}
set sdc [setting CLOCK_SDC constraints/gpm_refine_func.sdc]
set slew_sdcs [setting CLOCK_SLEW_SDCS {constraints/gpm_refine_func.sdc constraints/gpm_refine_shift.sdc}]
set platform $::env(FLOW_HOME)/platforms/asap7
set insertion_limit 350.0
set skew_limit 80.0
set chain_early_limit 25.0

# SPEF "estimate" times a tree from its placement alone, before routing.
set estimate [expr {$spef eq "estimate"}]
foreach file [concat $design $sdc $slew_sdcs [expr {$estimate ? {} : [lmap corner {ss tt ff} { corner_spef $spef $corner }]}]] {
  if {![file exists $file]} {
    puts "clock_report: FAIL: $file does not exist"
    exit 1
  }
}

# READ DESIGN AT SS, TT AND FF
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  set name [string toupper $corner]
  foreach flavor {R L SL} {
    # The kit has two issues of some libraries (RVT SIMPLE at FF); the
    # first, which the layout flow reads too, is taken.
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${name}_nldm_*.lib*]] 0]
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $design
}
if {$estimate} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}

# Insertion is read from an ideal edge at the pin, as the hand-off views give it to the top, so the
# driving cells of the SDC are left out.
set ::clock_tree_built 1
set ::no_driving_cell 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Insertion and skew are properties of the built tree, so they are read without the OCV derates.
# Arrival properties take the latest corner, which is SS at every pin.
unset_timing_derate

# CLK_CORE SINKS
set failures {}
set origin [get_property [get_ports clk_core] arrival_max_rise]
set sinks [all_registers -clock clk_core -clock_pins]
if {[llength $sinks] == 0} {
  puts "clock_report: FAIL: clk_core reaches no register"
  exit 1
}

set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set memory_pins {}
foreach memory $memories {
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend memory_pins [get_full_name $pin]
    }
  }
}
foreach sink $sinks {
  set is_sink([get_full_name $sink]) 1
}
foreach pin $memory_pins {
  if {![info exists is_sink($pin)]} {
    lappend failures "SRAM clock pin $pin is not clocked by clk_core"
  }
}

set total 0.0
set latest {"" -1e9}
set earliest {"" 1e9}
foreach sink $sinks {
  set arrival [expr {[get_property $sink arrival_max_rise] - $origin}]
  set total [expr {$total + $arrival}]
  if {$arrival > [lindex $latest 1]} {
    set latest [list [get_full_name $sink] $arrival]
  }
  if {$arrival < [lindex $earliest 1]} {
    set earliest [list [get_full_name $sink] $arrival]
  }
}
set mean [expr {$total / [llength $sinks]}]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]

puts "clock_report: clk_core at SS, func, $design"
if {$estimate} {
  puts "  parasitics estimated from the placement, not extracted"
}
puts [format "  sinks              %6d  (%d of them SRAM clock pins)" [llength $sinks] [llength $memory_pins]]
puts [format "  insertion max      %6.1f ps  at %s  (limit %.0f)" [lindex $latest 1] [lindex $latest 0] $insertion_limit]
puts [format "  insertion mean     %6.1f ps" $mean]
puts [format "  insertion min      %6.1f ps  at %s" [lindex $earliest 1] [lindex $earliest 0]]
puts [format "  skew               %6.1f ps  (limit %.0f)" $skew $skew_limit]
if {[lindex $latest 1] > $insertion_limit} {
  lappend failures [format "insertion %.1f ps is over %.0f ps" [lindex $latest 1] $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps is over %.0f ps" $skew $skew_limit]
}

# CHAIN REGISTERS
# Each chain port must meet exactly one register, because the chain is registered at both edges.
proc pin_register {port direction} {
  if {$direction eq "input"} {
    set pins [get_fanout -from [get_ports $port] -endpoints_only]
  } else {
    set pins [get_fanin -to [get_ports $port] -startpoints_only]
  }
  set clock_pins {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $candidate is_register_clock]} {
        lappend clock_pins $candidate
      }
    }
  }
  return $clock_pins
}

set pairs {{chain_s_valid chain_n_valid}}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pairs [list "chain_s_data\[$bit\]" "chain_n_data\[$bit\]"]
}
set worst_late {"" -1e9}
set worst_early {"" 1e9}
foreach pair [concat $pairs {{chain_s_credit chain_n_credit}}] {
  lassign $pair south north
  set south_clock [pin_register $south [get_property [get_ports $south] direction]]
  set north_clock [pin_register $north [get_property [get_ports $north] direction]]
  if {[llength $south_clock] != 1 || [llength $north_clock] != 1} {
    lappend failures "$south or $north is not registered at its pin ([llength $south_clock] and [llength $north_clock] registers)"
    continue
  }
  set difference [expr {[get_property $south_clock arrival_max_rise] - [get_property $north_clock arrival_max_rise]}]
  if {$difference > [lindex $worst_late 1]} {
    set worst_late [list "$south - $north" $difference]
  }
  if {$difference < [lindex $worst_early 1]} {
    set worst_early [list "$south - $north" $difference]
  }
}
if {[lindex $worst_late 0] ne ""} {
  puts "  chain arrival, south register minus north register (negative: south earlier)"
  puts [format "    latest          %+6.1f ps  %s  (limit +0)" [lindex $worst_late 1] [lindex $worst_late 0]]
  puts [format "    earliest        %+6.1f ps  %s  (limit -%.0f)" [lindex $worst_early 1] [lindex $worst_early 0] $chain_early_limit]
  if {[lindex $worst_late 1] > 0.0} {
    lappend failures [format "a south chain register is clocked %.1f ps after its north twin (%s)" [lindex $worst_late 1] [lindex $worst_late 0]]
  }
  if {[lindex $worst_early 1] < -$chain_early_limit} {
    lappend failures [format "a south chain register is clocked %.1f ps before its north twin (%s)" [expr {-[lindex $worst_early 1]}] [lindex $worst_early 0]]
  }
}

# ARRIVAL BY CORNER
# Earliest, mean and latest arrival from the ideal edge at the pin, at each
# corner, for the top's balancing: the late arrival of the rising edge, as the
# insertion above reads it at SS.
proc rise_arrival {pin corner} {
  sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    return ""
  }
  return $late
}
set core_registers {}
foreach pin $sinks {
  if {[get_full_name $pin] ni $memory_pins} {
    lappend core_registers $pin
  }
}
set arrival_groups [list clk_core $core_registers "SRAM clock pins" [get_pins $memory_pins] \
                      clk_cfg [all_registers -clock clk_cfg -clock_pins]]
puts "  arrival by corner (ps, late rising edge, no derates)"
foreach corner $corners {
  foreach {title pins} $arrival_groups {
    set times {}
    set missing {}
    foreach pin $pins {
      set time [rise_arrival $pin $corner]
      if {$time eq ""} {
        lappend missing [get_full_name $pin]
        continue
      }
      lappend times [expr {$time - $origin}]
    }
    if {[llength $missing]} {
      lappend failures "[llength $missing] of the [llength $pins] pins of $title have no arrival at $corner, [lindex $missing 0] among them"
    }
    if {[llength $times] == 0} {
      continue
    }
    set times [lsort -real $times]
    puts [format "    %-16s %s %5d pins  earliest %6.1f  mean %6.1f  latest %6.1f" $title $corner [llength $times] \
      [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
  }
}

# CLOCK-PATH SLEW
# Every pin of the trees: buffers and gates, in and out, and the clock pins of
# registers and SRAMs. Each mode's SDC is read whole, drivers included, as
# sign-off reads it; the modes differ in periods and scan_en alone.
proc clock_tree_pins {} {
  set pins {}
  set nets [lmap port {clk_core clk_cfg} { get_nets -of_objects [get_ports $port] }]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend pins $pin
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set cell [get_property $pin instance]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $output] == 1} {
        lappend pins $output
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  return $pins
}

proc max_slew {pin corner} {
  sta::with_output_to_variable text { report_slews -corner $corner -digits 3 $pin }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text - rise fall]} {
    return 0.0
  }
  return [expr {max($rise, $fall)}]
}

# The limit that the SDC puts on a clock pin, from the checker's own line.
proc clock_path_limit {pin corner} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -verbose -scenes $corner -net [get_full_name [get_nets -of_objects $pin]]
  }
  if {[regexp {max slew\s+([0-9.]+)} $text - limit]} {
    return $limit
  }
  return ""
}

set tree_pins [clock_tree_pins]

# Every driver of the trees must have its wires from the SPEF, or its slew
# would be that of a bare pin.
if {!$estimate} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unannotated [lrange [split [string trim $text] "\n"] 1 end]
  set unannotated [lmap line $unannotated { string trim $line }]
  set drivers [lmap port {clk_core clk_cfg} { get_full_name [get_ports $port] }]
  foreach pin $tree_pins {
    if {[get_property $pin direction] eq "output"} { lappend drivers [get_full_name $pin] }
  }
  set bare 0
  foreach driver $drivers {
    if {$driver in $unannotated} { incr bare }
  }
  if {![regexp {Found (\d+) unannotated} $text]} {
    lappend failures "the parasitic annotation report could not be read"
  } elseif {$bare} {
    lappend failures "$bare of the trees' [llength $drivers] drivers have no parasitics in the SPEF"
  }
  puts "  tree drivers         [llength $drivers]  ($bare without parasitics)"
}
set ::no_driving_cell 0
foreach mode_sdc $slew_sdcs {
  regexp {_([a-z]+)\.sdc$} $mode_sdc - mode
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    set limit [clock_path_limit [lindex $sinks 0] $corner]
    if {$limit eq ""} {
      lappend failures "$mode_sdc sets no clock-path slew limit"
      break
    }
    set worst {"" 0.0}
    set over 0
    foreach pin $tree_pins {
      set slew [max_slew $pin $corner]
      if {$slew > $limit} {
        incr over
      }
      if {$slew > [lindex $worst 1]} {
        set worst [list [get_full_name $pin] $slew]
      }
    }
    puts [format "  slew %-5s %s    %6.1f ps  at %s  (limit %.0f, %d of %d pins over)" \
      $mode $corner [lindex $worst 1] [lindex $worst 0] $limit $over [llength $tree_pins]]
    if {$over} {
      lappend failures [format "clock slew %.1f ps at %s in %s at %s is over %.0f ps (%d pins over)" \
        [lindex $worst 1] [lindex $worst 0] $mode $corner $limit $over]
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "clock_report: FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock_report: PASS"
