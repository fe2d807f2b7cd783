# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set views_dir [setting ABUTMENT_VIEWS build/gpm_refine/views]
set final_dir [setting ABUTMENT_FINAL build/gpm_refine/final]
# The north instance is the same layout as the south one unless both of its folders are named.
set north_views_dir [setting ABUTMENT_NORTH_VIEWS $views_dir]
set north_final_dir [setting ABUTMENT_NORTH_FINAL $final_dir]
set work_dir [setting ABUTMENT_WORK build/own_checks/abutment]
set sdc_file [setting ABUTMENT_SDC [file join [file dirname [info script]] abutment_func.sdc]]
set report_file $work_dir/abutment_report.txt
set corners {SS TT FF}
set agreement_limit 10.0

# Chain paths as the abutted pair sees them: through the upper input pins, and the credit back through the lower one.
set chain_pins [list u_north/chain_s_valid u_south/chain_n_credit]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend chain_pins "u_north/chain_s_data\[$bit\]"
}

# LAYOUTS
# A mixed pair reads the north layout as its own module and view cell, gpm_refine_north, from renamed
# copies in the work folder, since both layouts define gpm_refine.
if {[info exists ::env(ABUTMENT_NORTH_FINAL)] != [info exists ::env(ABUTMENT_NORTH_VIEWS)]} {
  puts "abutment_check: FAIL: ABUTMENT_NORTH_FINAL and ABUTMENT_NORTH_VIEWS go together"
  exit 1
}
set mixed [expr {[file normalize $north_final_dir] ne [file normalize $final_dir] \
  || [file normalize $north_views_dir] ne [file normalize $views_dir]}]
set instances [list u_south u_north]
set layout_final [dict create u_south $final_dir u_north $north_final_dir]
set layout_views [dict create u_south $views_dir u_north $north_views_dir]
set module_name [dict create u_south gpm_refine u_north [expr {$mixed ? "gpm_refine_north" : "gpm_refine"}]]

proc find_one {dir pattern what} {
  set found [lsearch -all -inline -nocase [glob -nocomplain -tails -directory $dir *] $pattern]
  if {[llength $found] != 1} {
    puts "abutment_check: FAIL: expected one $what matching $pattern in $dir, found [llength $found]"
    exit 1
  }
  return [file join $dir [lindex $found 0]]
}

# Worst setup and hold over every timed path of the session, or of the paths that end in some cells
proc write_worst_paths {file {cells {}} {label ""}} {
  set handle [open $file [expr {$label eq "" ? "w" : "a"}]]
  set ends [expr {[llength $cells] ? [list -to $cells] : {}}]
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$ends] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts "abutment_check: FAIL: no timed $check path $label"
      exit 1
    }
    puts $handle [format "%s%s\t%.2f\t%s\t%s" $label $check [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
  close $handle
}

# TIMING SESSION
# Each corner and each view of the block is timed in a session of its own, because the view and the netlist
# both define gpm_refine and one session can't hold two corners without mixing their clock-to-output.
# The alone session times one instance (ABUTMENT_SIDE) from the same netlist, SPEF and constraints as the
# flat pair.
if {[info exists ::env(ABUTMENT_METHOD)]} {
  set corner $::env(ABUTMENT_CORNER)
  set method $::env(ABUTMENT_METHOD)
  set side [setting ABUTMENT_SIDE u_south]
  set platform $::env(FLOW_HOME)/platforms/asap7

  if {$method eq "views"} {
    read_liberty [find_one $views_dir *${corner}*.lib "view"]
    if {$mixed} {
      read_liberty $work_dir/gpm_refine_north_${corner}.lib
    }
  } else {
    foreach flavor {R L SL} {
      # The kit has two issues of some libraries (RVT SIMPLE at FF); the
      # first, which the layout flow reads too, is taken.
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]] 0]
        read_liberty $lib
      }
    }
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
      read_liberty $platform/lib/NLDM/$macro.lib
    }
    if {$method eq "alone"} {
      read_verilog [expr {$side eq "u_north" && $mixed ? "$work_dir/gpm_refine_north.v" \
        : [find_one [dict get $layout_final $side] gpm_refine.v "netlist"]}]
    } else {
      read_verilog [find_one $final_dir gpm_refine.v "netlist"]
      if {$mixed} {
        read_verilog $work_dir/gpm_refine_north.v
      }
    }
  }
  if {$method eq "alone"} {
    link_design [dict get $module_name $side]
    read_spef [find_one [dict get $layout_final $side] *${corner}*.spef "SPEF"]
  } else {
    read_verilog $work_dir/gpm_refine_pair.v
    link_design -hier gpm_refine_pair
  }
  if {$method eq "flat"} {
    foreach instance $instances {
      read_spef -path $instance [find_one [dict get $layout_final $instance] *${corner}*.spef "SPEF"]
    }
    read_spef $work_dir/${corner}_boundary.spef
  }
  read_sdc $sdc_file

  if {$method eq "alone"} {
    write_worst_paths $work_dir/${corner}_alone[expr {$mixed ? "_$side" : ""}]_worst.tsv
    exit 0
  }

  set result [open $work_dir/${corner}_${method}.tsv w]
  set slews [open $work_dir/${corner}_${method}_slews.tsv w]
  foreach pin $chain_pins {
    set setup [find_timing_paths -through [get_pins $pin] -path_delay max]
    set hold [find_timing_paths -through [get_pins $pin] -path_delay min]
    if {[llength $setup] != 1 || [llength $hold] != 1} {
      puts "abutment_check: FAIL: no timed path through $pin ($method, $corner)"
      exit 1
    }
    puts $result [format "%s\t%.2f\t%.2f\t%s\t%s" $pin [get_property $setup slack] [get_property $hold slack] \
      [get_full_name [get_property $hold startpoint]] [get_full_name [get_property $hold endpoint]]]

    # Slews at both ends of the chain net, and flat at the register that the path ends on. The driver is the
    # twin port of the other instance. Flat, the port is a hierarchical pin, so its net's cell pins are taken.
    set driver [string map {u_north/chain_s_ u_south/chain_n_ u_south/chain_n_ u_north/chain_s_} $pin]
    if {$method eq "views"} {
      set ends [list out [get_pins $driver] in [get_pins $pin]]
    } else {
      set ends [list out [get_pins -of_objects [get_nets $driver] -filter "direction == output"] \
        in [get_pins -of_objects [get_nets $pin] -filter "direction == input"] D [get_property $hold endpoint]]
    }
    foreach {role leaves} $ends {
      if {[llength $leaves] == 0} {
        puts "abutment_check: FAIL: no $role pin on the chain net of $pin ($method, $corner)"
        exit 1
      }
      foreach leaf $leaves {
        set port [get_property $leaf liberty_port]
        set cell [get_property $port lib_cell]
        puts $slews [format "%s\t%s\t%s\t%.2f\t%s\t%s\t%s" $pin $role [get_full_name $leaf] \
          [get_property $leaf slew_max] [get_property $cell name] [get_property $port name] [get_property $cell filename]]
      }
    }
  }
  close $slews
  close $result
  if {$method eq "flat"} {
    write_worst_paths $work_dir/${corner}_flat_worst.tsv
    # Each instance of a mixed pair on its own: the paths that end in it
    if {$mixed} {
      foreach instance $instances {
        write_worst_paths $work_dir/${corner}_flat_instances.tsv [get_cells $instance/*] "$instance\t"
      }
    }
  }
  exit 0
}

# WRAPPER
file mkdir $work_dir
file delete -force $report_file

proc netlist_ports {netlist} {
  set handle [open $netlist]
  set ports {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp {^\s*module\s+gpm_refine\M} $line]
    } elseif {[regexp {^\s*endmodule} $line]} {
      break
    } elseif {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w\s,]+);} $line -> direction range names]} {
      foreach name [split [string map {, " "} $names]] {
        if {$name ne ""} {
          lappend ports [list $name $range $direction]
        }
      }
    }
  }
  close $handle
  if {[llength $ports] == 0} {
    puts "abutment_check: FAIL: no ports of gpm_refine found in $netlist"
    exit 1
  }
  return $ports
}

set netlist [find_one $final_dir gpm_refine.v "netlist"]
set ports [netlist_ports $netlist]

# RENAMED NORTH LAYOUT
# The two layouts must have the same ports, and each renaming must hit exactly once.
proc write_renamed {source target pattern replacement what} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set count [regsub -line $pattern $text $replacement text]
  if {$count != 1} {
    puts "abutment_check: FAIL: $count matches of $what in $source, expected one"
    exit 1
  }
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
}

if {$mixed} {
  set north_netlist [find_one $north_final_dir gpm_refine.v "netlist"]
  set north_ports [netlist_ports $north_netlist]
  if {[lsort $north_ports] ne [lsort $ports]} {
    set only_south [lmap port $ports { expr {$port in $north_ports ? [continue] : [lindex $port 0]} }]
    set only_north [lmap port $north_ports { expr {$port in $ports ? [continue] : [lindex $port 0]} }]
    puts "abutment_check: FAIL: the ports of $north_netlist differ from those of $netlist\
 (only south: [join $only_south {, }]; only north: [join $only_north {, }])"
    exit 1
  }
  write_renamed $north_netlist $work_dir/gpm_refine_north.v {^(\s*module\s+)gpm_refine\M} {\1gpm_refine_north} "module gpm_refine"
  foreach corner $corners {
    set view [find_one $north_views_dir *${corner}*.lib "view"]
    set renamed $work_dir/gpm_refine_north_${corner}.lib.part
    write_renamed $view $renamed {^(\s*cell\s*\(\s*"?)gpm_refine("?\s*\))} {\1gpm_refine_north\2} "cell gpm_refine"
    write_renamed $renamed $work_dir/gpm_refine_north_${corner}.lib {^(\s*library\s*\(\s*"?)gpm_refine} {\1gpm_refine_north} \
      "library gpm_refine"
    file delete $renamed
  }
}

set links {
  u_south,chain_n_valid chain_valid
  u_south,chain_n_data chain_data
  u_south,chain_n_credit chain_credit
  u_north,chain_s_valid chain_valid
  u_north,chain_s_data chain_data
  u_north,chain_s_credit chain_credit
  u_south,clk_core clk_core u_north,clk_core clk_core
  u_south,clk_cfg clk_cfg u_north,clk_cfg clk_cfg
  u_south,scan_en scan_en u_north,scan_en scan_en
}
set wrapper [open $work_dir/gpm_refine_pair.v w]
puts $wrapper "module gpm_refine_pair (input clk_core, input clk_cfg, input scan_en);"
puts $wrapper "  wire chain_valid;"
puts $wrapper "  wire \[63:0\] chain_data;"
puts $wrapper "  wire chain_credit;"

# Every other port goes to a wire of its own, because read_spef -path refuses a port net that leaves the instance open.
foreach instance {u_south u_north} {
  set connections {}
  foreach port $ports {
    lassign $port name range
    if {[dict exists $links $instance,$name]} {
      lappend connections ".$name\([dict get $links $instance,$name]\)"
    } else {
      set wire "[string range $instance 2 end]_$name"
      puts $wrapper "  wire $range $wire;"
      lappend connections ".$name\($wire\)"
    }
  }
  puts $wrapper "  [dict get $module_name $instance] $instance ([join $connections {, }]);"
}
puts $wrapper "endmodule"
close $wrapper

# BOUNDARY PARASITICS
# read_spef -path leaves each net between the instances in two halves that no resistor joins, and the flat
# session then sees the receiving half as a bare capacitance, without its wire delay. Both halves go into one
# top-level net here, joined where the pins abut; it is read after the blocks' SPEF and replaces their halves.
# Coupling is grounded, as read_spef does by default.
proc node_name {token own_index port junction top_net offset prefix map} {
  if {$token eq $port} {
    return $junction
  }
  if {[regexp {^\*(\d+):(.+)$} $token -> index suffix]} {
    if {$index eq $own_index} {
      return "$top_net:[expr {$offset + $suffix}]"
    }
    return "$prefix/[dict get $map $index]:$suffix"
  }
  return "$prefix/$token"
}

# The port nets that the pair wants from one block's SPEF, with its name map and units
proc read_port_nets {block_spef wanted} {
  set map {}
  set header {}
  set port_nets {}
  set handle [open $block_spef]
  set section head
  while {[gets $handle line] >= 0} {
    switch -glob -- $line {
      {\*NAME_MAP*} { set section map; continue }
      {\*PORTS*} { set section ports; continue }
      {\*D_NET *} {
        set section net
        set net_lines [list $line]
        set port ""
        continue
      }
    }
    switch $section {
      head {
        if {[regexp {^\*(T|C|R|L)_UNIT|^\*DIVIDER|^\*DELIMITER|^\*BUS_DELIMITER} $line]} {
          lappend header $line
        }
      }
      map {
        if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
          dict set map $index $name
        }
      }
      net {
        lappend net_lines $line
        if {[regexp {^\*P\s+(\S+)} $line -> name]} {
          set port $name
        } elseif {$line eq "*END"} {
          if {$port ne "" && [dict exists $wanted $port]} {
            dict set port_nets $port $net_lines
          }
          set section between
        }
      }
    }
  }
  close $handle
  return [dict create map $map header $header port_nets $port_nets]
}

# block_spefs gives each instance's SPEF, which may be one file for both.
proc write_boundary_spef {block_spefs pair_spef links ports} {
  # SHARED PORTS
  set wanted {}
  foreach port $ports {
    lassign $port name range
    foreach instance {u_south u_north} {
      if {![dict exists $links $instance,$name]} {
        continue
      }
      set net [dict get $links $instance,$name]
      if {$range eq ""} {
        dict lappend wanted $name [list $instance $net]
      } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict lappend wanted "$name\[$bit\]" [list $instance "$net\[$bit\]"]
        }
      }
    }
  }

  # PORT NETS OF THE BLOCKS
  set parsed {}
  foreach block_spef [lsort -unique [dict values $block_spefs]] {
    dict set parsed $block_spef [read_port_nets $block_spef $wanted]
  }
  set header [dict get $parsed [dict get $block_spefs u_south] header]

  # STITCHED NETS
  set top_nets {}
  dict for {port uses} $wanted {
    foreach use $uses {
      lassign $use instance net
      dict lappend top_nets $net [list $instance $port]
    }
  }
  set out [open $pair_spef w]
  puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"gpm_refine_pair\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $out [join $header \n]
  puts $out "\n*PORTS\nclk_core I\nclk_cfg I\nscan_en I\n"
  dict for {top_net halves} $top_nets {
    set is_port [expr {$top_net in {clk_core clk_cfg scan_en}}]
    set junction [expr {$is_port ? $top_net : "$top_net:1"}]
    set conn {}
    set caps {}
    set resistors {}
    set total 0.0
    set offset 0
    foreach half $halves {
      lassign $half instance port
      incr offset 10000
      set block_spef [dict get $block_spefs $instance]
      set map [dict get $parsed $block_spef map]
      set port_nets [dict get $parsed $block_spef port_nets]
      if {![dict exists $port_nets $port]} {
        puts "abutment_check: FAIL: no net of port $port in $block_spef"
        exit 1
      }
      set lines [dict get $port_nets $port]
      regexp {^\*D_NET\s+\*(\d+)} [lindex $lines 0] -> own_index
      set arguments [list $own_index $port $junction $top_net $offset $instance $map]
      set part conn
      set own [list $port]
      foreach line [lrange $lines 1 end] {
        switch -glob -- $line {
          {\*CONN} { set part conn; continue }
          {\*CAP} { set part cap; continue }
          {\*RES} { set part res; continue }
          {\*END} { break }
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0} {
          continue
        }
        switch $part {
          conn {
            if {[lindex $fields 0] eq "*I"} {
              lappend own [lindex $fields 1]
              lappend conn "*I [node_name [lindex $fields 1] {*}$arguments] [join [lrange $fields 2 end]]"
            }
          }
          cap {
            if {[llength $fields] == 3} {
              lassign $fields index node value
            } else {
              lassign $fields index node other value
              if {$node ni $own && ![string match "\\*$own_index:*" $node]} {
                set node $other
              }
            }
            lappend caps [list [node_name $node {*}$arguments] $value]
            set total [expr {$total + $value}]
          }
          res {
            lassign $fields index from to value
            lappend resistors [list [node_name $from {*}$arguments] [node_name $to {*}$arguments] $value]
          }
        }
      }
    }
    if {$is_port} {
      set conn [linsert $conn 0 "*P $top_net I"]
    }
    puts $out "*D_NET $top_net $total\n*CONN\n[join $conn \n]\n*CAP"
    set count 0
    foreach cap $caps {
      puts $out "[incr count] [join $cap]"
    }
    puts $out "*RES"
    set count 0
    foreach resistor $resistors {
      puts $out "[incr count] [join $resistor]"
    }
    puts $out "*END\n"
  }
  close $out
}

foreach corner $corners {
  set block_spefs [dict map {instance final} $layout_final { find_one $final *${corner}*.spef "SPEF" }]
  write_boundary_spef $block_spefs $work_dir/${corner}_boundary.spef $links $ports
}

# SESSIONS
# ABUTMENT_TIMER is the timing command, which must leave at the end of the script it is given.
if {![info exists ::env(ABUTMENT_TIMER)]} {
  puts "abutment_check: FAIL: ABUTMENT_TIMER names no timing command"
  exit 1
}
if {![file readable $sdc_file]} {
  puts "abutment_check: FAIL: cannot read the constraints $sdc_file"
  exit 1
}
# Each session: its name, method, the instance that it times alone, and its outputs
set sessions [list {views views u_south {.tsv _slews.tsv}}]
if {$mixed} {
  lappend sessions {flat flat u_south {.tsv _slews.tsv _worst.tsv _instances.tsv}}
  foreach instance $instances {
    lappend sessions [list alone_$instance alone $instance {_worst.tsv}]
  }
} else {
  lappend sessions {flat flat u_south {.tsv _slews.tsv _worst.tsv}} {alone alone u_south {_worst.tsv}}
}
set failures {}
foreach corner $corners {
  foreach session $sessions {
    lassign $session name method side suffixes
    set ::env(ABUTMENT_CORNER) $corner
    set ::env(ABUTMENT_METHOD) $method
    set ::env(ABUTMENT_SIDE) $side
    set log $work_dir/${corner}_${name}.log
    set outputs [lmap suffix $suffixes { string cat $work_dir/${corner}_$name $suffix }]
    file delete -force {*}$outputs
    set stopped [catch {exec {*}$::env(ABUTMENT_TIMER) [info script] < /dev/null >& $log}]
    if {$stopped || [lsearch -exact [lmap output $outputs { file exists $output }] 0] >= 0} {
      puts "abutment_check: FAIL: the $name session at $corner stopped, see $log"
      exit 1
    }
  }
}
unset ::env(ABUTMENT_METHOD)

# SLEW LIMITS
# A slew past the last index of a pin's tables is extrapolated. For every pin of one cell this gives the least
# last index of its own check tables (constrained pin) and of the arcs that start at it (input or related pin),
# and its max_transition. A pin that no table judges gets no range.
set table_groups {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}

proc read_pin_limits {lib_file cell_name} {
  global table_groups
  set limits {}
  if {[catch {open $lib_file} handle]} {
    return $limits
  }
  if {[string match *.gz $lib_file]} {
    zlib push gunzip $handle
  }
  set templates {}
  set stack {}
  set cell ""
  set pin ""
  set related {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+)\s*\((.*)\)\s*\{\s*$} $line -> group name]} {
      set name [string trim $name " \""]
      lappend stack $group
      switch -- $group {
        lu_table_template { set template $name }
        cell { set cell $name }
        pin { set pin $name }
        timing { set related {} }
      }
      if {$group in $table_groups} {
        set table [expr {[dict exists $templates $name] ? [dict get $templates $name] : {}}]
      }
      continue
    }
    if {[regexp {^\s*\}} $line]} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group eq "cell" && $cell eq $cell_name} {
        break
      }
      if {$group ni $table_groups || $cell ne $cell_name} {
        continue
      }
      foreach number {1 2 3} {
        if {![dict exists $table variable_$number] || ![dict exists $table index_$number]} {
          continue
        }
        switch [dict get $table variable_$number] {
          constrained_pin_transition { set judged [list $pin] }
          input_net_transition - related_pin_transition { set judged $related }
          default { set judged {} }
        }
        set last [dict get $table index_$number]
        foreach judged_pin $judged {
          if {![dict exists $limits $judged_pin range] || $last < [dict get $limits $judged_pin range]} {
            dict set limits $judged_pin range $last
          }
        }
      }
      continue
    }
    set group [lindex $stack end]
    if {$group eq "lu_table_template" && [regexp {variable_(\d)\s*:\s*(\w+)} $line -> number variable]} {
      dict set templates $template variable_$number $variable
    } elseif {[regexp {index_(\d)\s*\(\s*"([^"]*)"} $line -> number values]} {
      set last [string trim [lindex [split $values ,] end]]
      if {$group eq "lu_table_template"} {
        dict set templates $template index_$number $last
      } elseif {$group in $table_groups} {
        dict set table index_$number $last
      }
    } elseif {$cell ne $cell_name} {
      continue
    } elseif {$group eq "timing" && [regexp {related_pin\s*:\s*"([^"]*)"} $line -> names]} {
      set related $names
    } elseif {$group eq "pin" && [regexp {max_transition\s*:\s*([-+.\deE]+)} $line -> value]} {
      dict set limits $pin max_transition $value
    }
  }
  close $handle
  return $limits
}

# Each library is read once for each cell asked of it.
set pin_limits {}
proc pin_limit {lib_file cell port kind} {
  global pin_limits
  if {![dict exists $pin_limits $lib_file $cell]} {
    dict set pin_limits $lib_file $cell [read_pin_limits $lib_file $cell]
  }
  if {![dict exists $pin_limits $lib_file $cell $port $kind]} {
    return ""
  }
  return [dict get $pin_limits $lib_file $cell $port $kind]
}

# COMPARE
proc read_slacks {file} {
  set slacks {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] pin setup hold start end
    dict set slacks $pin [list $setup $hold $start $end]
  }
  close $handle
  return $slacks
}

proc read_slews {file} {
  set slews {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] pin role leaf slew cell port lib_file
    dict lappend slews [list $pin $role] [list $leaf $slew $cell $port $lib_file]
  }
  close $handle
  return $slews
}

proc worst_slew {slews pin role} {
  set worst {-1.0 ""}
  if {[dict exists $slews [list $pin $role]]} {
    foreach entry [dict get $slews [list $pin $role]] {
      if {[lindex $entry 1] > [lindex $worst 0]} {
        set worst [list [lindex $entry 1] [lindex $entry 0]]
      }
    }
  }
  return $worst
}

proc chain_net {pin} {
  regsub {^u_\w+/chain_[sn]_} $pin chain_ net
  return $net
}

set view_ss [find_one $views_dir *SS*.lib "view"]
set receiver_view_ss [dict map {instance views} $layout_views { find_one $views *SS*.lib "view" }]
set handle [open $sdc_file]
set mode [expr {[regexp {set_case_analysis\s+0\s+\[get_ports\s+\{?scan_en\}?\]} [read $handle]] \
  ? "func mode, scan_en held at 0" : "scan_en not held, so shift paths are timed too"}]
close $handle
if {$mixed} {
  set report [list "Abutment timing of two abutted gpm_refine of different layouts, views against flat" \
    "south views  [file normalize $views_dir]" "south final  [file normalize $final_dir]" \
    "north views  [file normalize $north_views_dir]" "north final  [file normalize $north_final_dir]"]
} else {
  set report [list "Abutment timing of two abutted gpm_refine, views against flat" \
    "views        [file normalize $views_dir]" "final        [file normalize $final_dir]"]
}
lappend report "constraints  [file normalize $sdc_file] ($mode)" "" \
  "Slacks and slews are in ps. diff is the view's slack less the flat one, which must agree within $agreement_limit ps." \
  "A slew is the worse of rise and fall at the driving output pin (out), at the receiving input pin (in) and, flat," \
  "at the receiving register's D pin. A chain net's limit is the least of the last slew index of its receiving pins'" \
  "tables (the view's and the cells') and the max_transition of the input pin in the SS view ([file tail $view_ss])." \
  "The D pin's limit is the last slew index of its cell's tables."
if {$mixed} {
  lappend report "Each input pin's max_transition is read from the SS view of its own instance."
}

puts "abutment_check: chain paths between two abutted gpm_refine, views against flat"
puts [format "  %-6s %10s %10s %10s %10s %10s" corner "setup view" "setup flat" "hold view" "hold flat" "worst diff"]
set slew_summary {}
foreach corner $corners {
  set views [read_slacks $work_dir/${corner}_views.tsv]
  set flat [read_slacks $work_dir/${corner}_flat.tsv]
  set view_slews [read_slews $work_dir/${corner}_views_slews.tsv]
  set flat_slews [read_slews $work_dir/${corner}_flat_slews.tsv]
  set worst {1e9 1e9 1e9 1e9}
  set worst_difference {0.0 ""}
  set worst_slews {out {-1.0 ""} in {-1.0 ""} view {-1.0 ""} D {-1.0 ""} limit {1e9 ""}}
  lappend report "" "CORNER $corner" \
    [format "%-25s %-20s  %-20s  %-13s  %-20s  %-13s" "" "setup slack" "hold slack" "slew out" "slew in" "slew D"] \
    [format "%-25s %6s %6s %6s  %6s %6s %6s  %6s %6s  %6s %6s %6s  %6s %6s  %-4s  %s" path \
      view flat diff view flat diff view flat view flat limit flat limit "" "register (flat)"]
  foreach pin $chain_pins {
    if {![dict exists $views $pin] || ![dict exists $flat $pin]} {
      lappend failures "$pin is missing from the $corner results"
      continue
    }
    set failed [llength $failures]
    set net [chain_net $pin]
    lassign [dict get $views $pin] view_setup view_hold
    lassign [dict get $flat $pin] flat_setup flat_hold
    set worst [list [expr {min([lindex $worst 0], $view_setup)}] [expr {min([lindex $worst 1], $flat_setup)}] \
      [expr {min([lindex $worst 2], $view_hold)}] [expr {min([lindex $worst 3], $flat_hold)}]]
    foreach {check view_slack flat_slack} [list setup $view_setup $flat_setup hold $view_hold $flat_hold] {
      set difference [expr {abs($view_slack - $flat_slack)}]
      if {$difference > [lindex $worst_difference 0]} {
        set worst_difference [list $difference "$check $pin"]
      }
      if {$difference > $agreement_limit} {
        lappend failures [format "%s %s at %s: view %.1f ps and flat %.1f ps differ by %.1f ps" \
          $check $pin $corner $view_slack $flat_slack $difference]
      }
      if {$flat_slack < 0.0} {
        lappend failures [format "%s %s at %s: flat slack %.1f ps" $check $pin $corner $flat_slack]
      }
    }

    # Limits of the chain net and of the register behind it
    # A limit that cannot be read is a failure of its own, and is kept as -1, which judges no slew.
    lassign [split $pin /] receiver port
    set receiver_view [dict get $receiver_view_ss $receiver]
    set limits [list [pin_limit $receiver_view gpm_refine $port max_transition]]
    if {[lindex $limits 0] eq ""} {
      lappend failures "no max_transition of $port in $receiver_view"
    }
    if {![dict exists $view_slews [list $pin in]] || ![dict exists $flat_slews [list $pin D]]} {
      lappend failures "no slews of $net at $corner"
      continue
    }
    foreach entry [concat [dict get $view_slews [list $pin in]] [dict get $flat_slews [list $pin in]]] {
      lassign $entry leaf slew cell lib_port lib_file
      lappend limits [pin_limit $lib_file $cell $lib_port range]
      if {[lindex $limits end] eq ""} {
        lappend failures "no slew index of $cell/$lib_port in $lib_file"
      }
    }
    set limit [expr {"" in $limits ? -1 : [tcl::mathfunc::min {*}$limits]}]
    lassign [lindex [dict get $flat_slews [list $pin D]] 0] register_pin register_slew cell lib_port lib_file
    set register_limit [pin_limit $lib_file $cell $lib_port range]
    if {$register_limit eq ""} {
      lappend failures "no slew index of $cell/$lib_port in $lib_file"
      set register_limit -1
    }

    # Slews against the limits
    set slews [list [worst_slew $view_slews $pin out] [worst_slew $flat_slews $pin out] \
      [worst_slew $view_slews $pin in] [worst_slew $flat_slews $pin in]]
    foreach slew $slews method {views flat views flat} {
      lassign $slew value leaf
      if {$limit >= 0 && $value > $limit} {
        lappend failures [format "slew %.1f ps at %s (%s) on %s at %s is over the limit %.1f ps of its receiving pins" \
          $value $leaf $method $net $corner $limit]
      }
    }
    if {$register_limit >= 0 && $register_slew > $register_limit} {
      lappend failures [format "slew %.1f ps at %s at %s is over the limit %.1f ps of its cell" \
        $register_slew $register_pin $corner $register_limit]
    }
    foreach {role slew} [list out [lindex $slews 1] in [lindex $slews 3] view [lindex $slews 2] \
        D [list $register_slew $register_pin]] {
      if {[lindex $slew 0] > [lindex [dict get $worst_slews $role] 0]} {
        dict set worst_slews $role [list [lindex $slew 0] $net]
      }
    }
    if {$limit >= 0 && $limit < [lindex [dict get $worst_slews limit] 0]} {
      dict set worst_slews limit [list $limit $net]
    }

    set verdict [expr {[llength $failures] > $failed ? "FAIL" : "ok"}]
    lappend report [format "%-25s %6.1f %6.1f %6.1f  %6.1f %6.1f %6.1f  %6.1f %6.1f  %6.1f %6.1f %6.1f  %6.1f %6.1f  %-4s  %s" \
      $pin $view_setup $flat_setup [expr {$view_setup - $flat_setup}] $view_hold $flat_hold \
      [expr {$view_hold - $flat_hold}] [lindex $slews 0 0] [lindex $slews 1 0] [lindex $slews 2 0] \
      [lindex $slews 3 0] $limit $register_slew $register_limit $verdict $register_pin]
  }
  puts [format "  %-6s %10.1f %10.1f %10.1f %10.1f %10.1f  %s" $corner {*}$worst {*}$worst_difference]
  dict set slew_summary $corner $worst_slews
}

# SLEWS
puts "  slew on the chain nets (ps), the worst of [llength $chain_pins] and its net:"
puts [format "  %-6s %-20s %-20s %-20s %-20s %s" corner "driver, flat" "receiver, flat" "receiver, views" \
  "register D, flat" "least limit"]
dict for {corner worst_slews} $slew_summary {
  set fields {}
  foreach role {out in view D limit} {
    lappend fields [format "%5.1f %-14s" {*}[dict get $worst_slews $role]]
  }
  puts [format "  %-6s %s" $corner [join $fields " "]]
}

# FLAT HOLD AT FF
set flat [read_slacks $work_dir/FF_flat.tsv]
set ranked [lsort -real -index 1 [lmap pin $chain_pins {list $pin [lindex [dict get $flat $pin] 1]}]]
puts "  flat hold slack at FF, the five tightest of [llength $chain_pins] paths (all in $work_dir/FF_flat.tsv):"
foreach entry [lrange $ranked 0 4] {
  lassign $entry pin slack
  lassign [dict get $flat $pin] setup hold start end
  puts [format "    %7.1f ps  %s -> %s" $slack $start $end]
}

# WHOLE PAIR
# Every path of both instances, flat, against one instance alone. Only a negative flat slack fails.
# A mixed pair compares the paths that end in each instance with that instance alone.
proc read_worst {file {keyed 0}} {
  global failures
  set worst {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set key [expr {$keyed ? [lindex $fields 0] : ""}]
    lassign [lrange $fields $keyed end] check slack start end
    if {$check ni {setup hold} || ![string is double -strict $slack]} {
      lappend failures "unreadable line in $file: $line"
      continue
    }
    dict set worst {*}$key $check [list $slack $start $end]
  }
  close $handle
  return $worst
}

if {$mixed} {
  lappend report "" "WHOLE PAIR" \
    "Worst slack over the timed paths that end in each instance of the flat pair, and of that instance alone" \
    "in its own session, from the same netlist, SPEF and constraints ($mode). diff is flat less alone." \
    "Ports other than clk_core, clk_cfg and scan_en carry no delays, so paths from and to them are not timed." \
    [format "%-6s %-8s %8s %8s %8s  %8s %8s %8s" corner instance "setup" "" "" "hold" "" ""] \
    [format "%-6s %-8s %8s %8s %8s  %8s %8s %8s" "" "" flat alone diff flat alone diff]
  puts "  worst slack by instance, flat against alone (ps), from [file tail $sdc_file] ($mode):"
  puts [format "  %-6s %-8s %11s %11s %8s %11s %11s %8s" corner instance "setup flat" "setup alone" diff \
    "hold flat" "hold alone" diff]
  set worst_paths {}
  foreach corner $corners {
    set flat [read_worst $work_dir/${corner}_flat_worst.tsv]
    set by_instance [read_worst $work_dir/${corner}_flat_instances.tsv 1]
    foreach check {setup hold} {
      if {![dict exists $flat $check]} {
        lappend failures "no worst $check slack of the whole pair at $corner"
        continue
      }
      lassign [dict get $flat $check] flat_slack start end
      lappend worst_paths [format "  %-6s %-5s %7.1f ps  %s -> %s" $corner $check $flat_slack $start $end]
      if {$flat_slack < 0.0} {
        lappend failures [format "%s slack of the flat pair at %s: %.1f ps" $check $corner $flat_slack]
      }
    }
    foreach instance $instances {
      set alone [read_worst $work_dir/${corner}_alone_${instance}_worst.tsv]
      set row {}
      foreach check {setup hold} {
        if {![dict exists $by_instance $instance $check] || ![dict exists $alone $check]} {
          lappend failures "no worst $check slack of $instance, flat or alone, at $corner"
          set row {}
          break
        }
        set flat_slack [lindex [dict get $by_instance $instance $check] 0]
        set alone_slack [lindex [dict get $alone $check] 0]
        lappend row $flat_slack $alone_slack [expr {$flat_slack - $alone_slack}]
      }
      if {[llength $row] == 6} {
        lappend report [format "%-6s %-8s %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f" $corner $instance {*}$row]
        puts [format "  %-6s %-8s %11.1f %11.1f %8.1f %11.1f %11.1f %8.1f" $corner $instance {*}$row]
      }
    }
  }
  lappend report "" "Worst paths of the flat pair:" {*}$worst_paths
} else {
  lappend report "" "WHOLE PAIR" \
    "Worst slack over every timed path of both instances flat, and of one instance alone in its own session," \
    "from the same netlist, SPEF and constraints ($mode). diff is flat less alone. Ports other than" \
    "clk_core, clk_cfg and scan_en carry no delays, so paths from and to them are not timed in either." \
    [format "%-6s %8s %8s %8s  %8s %8s %8s" corner "setup" "" "" "hold" "" ""] \
    [format "%-6s %8s %8s %8s  %8s %8s %8s" "" flat alone diff flat alone diff]
  puts "  worst slack over both instances flat, against one alone (ps), from [file tail $sdc_file] ($mode):"
  puts [format "  %-6s %11s %11s %8s %11s %11s %8s" corner "setup flat" "setup alone" diff "hold flat" "hold alone" diff]
  set worst_paths {}
  foreach corner $corners {
    set flat [read_worst $work_dir/${corner}_flat_worst.tsv]
    set alone [read_worst $work_dir/${corner}_alone_worst.tsv]
    set row {}
    foreach check {setup hold} {
      if {![dict exists $flat $check] || ![dict exists $alone $check]} {
        lappend failures "no worst $check slack of the whole pair or of one instance at $corner"
        set row {}
        break
      }
      lassign [dict get $flat $check] flat_slack start end
      set alone_slack [lindex [dict get $alone $check] 0]
      lappend row $flat_slack $alone_slack [expr {$flat_slack - $alone_slack}]
      lappend worst_paths [format "  %-6s %-5s %7.1f ps  %s -> %s" $corner $check $flat_slack $start $end]
      if {$flat_slack < 0.0} {
        lappend failures [format "%s slack of the flat pair at %s: %.1f ps" $check $corner $flat_slack]
      }
    }
    if {[llength $row] == 6} {
      lappend report [format "%-6s %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f" $corner {*}$row]
      puts [format "  %-6s %11.1f %11.1f %8.1f %11.1f %11.1f %8.1f" $corner {*}$row]
    }
  }
  lappend report "" "Worst paths of the flat pair:" {*}$worst_paths
}

# VERDICT
foreach failure $failures {
  lappend report "FAIL: $failure"
}
lappend report "" [expr {[llength $failures] > 0 ? "FAIL" : "PASS"}]
set handle [open $report_file w]
puts $handle [join $report \n]
close $handle

foreach failure [lrange $failures 0 19] {
  puts "abutment_check: FAIL: $failure"
}
if {[llength $failures] > 20} {
  puts "abutment_check: FAIL: and [expr {[llength $failures] - 20}] more"
}
puts "  report: $report_file"
if {[llength $failures] > 0} {
  exit 1
}
puts "abutment_check: PASS"
