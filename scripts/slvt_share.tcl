# SETTINGS
set design [expr {[info exists ::env(SLVT_INPUT)] ? $::env(SLVT_INPUT) : "build/gpm_refine/final/gpm_refine.def"}]
set limit_pct 25.0
set platform $::env(FLOW_HOME)/platforms/asap7

if {![file exists $design]} {
  puts "slvt_share: FAIL: $design does not exist"
  exit 1
}

# READ DESIGN
switch -glob -- $design {
  *.odb {
    read_db $design
  }
  *.def - *.v - *.v.gz {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL SRAM} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
      read_lef $platform/lef/$macro.lef
    }
    if {[string match *.def $design]} {
      read_def $design
    } else {
      read_verilog $design
      link_design gpm_refine
    }
  }
  default {
    puts "slvt_share: FAIL: $design is neither a database, a DEF nor a netlist"
    exit 1
  }
}

# COUNT CELLS BY FLAVOR
# Fill, decap and tap cells have no logic and are left out of the share.
set block [ord::get_db_block]
foreach flavor {SL L R SRAM other physical macro} {
  set count($flavor) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK" || [string match "BLOCK*" $type]} {
    incr count(macro)
  } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr count(physical)
  } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavor]} {
    incr count($flavor)
  } else {
    incr count(other)
  }
}

# REPORT
set logic [expr {$count(SL) + $count(L) + $count(R) + $count(SRAM) + $count(other)}]
if {$logic == 0} {
  puts "slvt_share: FAIL: no standard cells found in $design"
  exit 1
}
set share [expr {100.0 * $count(SL) / $logic}]
puts "slvt_share: $design"
puts [format "  %-8s %8d" SLVT $count(SL)]
puts [format "  %-8s %8d" LVT $count(L)]
puts [format "  %-8s %8d" RVT $count(R)]
puts [format "  %-8s %8d" SRAM $count(SRAM)]
puts [format "  %-8s %8d" other $count(other)]
puts [format "  %-8s %8d  (fill, decap and tap, not counted)" physical $count(physical)]
puts [format "  %-8s %8d  (not counted)" macros $count(macro)]
puts [format "  SLVT share %.2f%% of %d cells, limit %.1f%%" $share $logic $limit_pct]

if {$count(other) > 0} {
  puts "slvt_share: FAIL: $count(other) cells have no ASAP7 flavor suffix"
  exit 1
}
if {$share > $limit_pct} {
  puts [format "slvt_share: FAIL: SLVT share %.2f%% is over %.1f%%" $share $limit_pct]
  exit 1
}
puts "slvt_share: PASS"
