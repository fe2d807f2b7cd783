# Early and late clock arrival at a pin, at one corner.
proc arrival_range {pin corner} {
  sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text - early late
  return [list $early $late]
}

proc arrival {pin corner} {
  lassign [arrival_range $pin $corner] early late
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin_of {inst} {
  return [lindex [get_pins -of_objects $inst -filter "is_register_clock"] 0]
}

proc arrival_stats {pins corner} {
  set times [lsort -real [lmap pin $pins { arrival $pin $corner }]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $times 0] $mean [lindex $times end]]
}

proc arrival_line {title pins corner} {
  lassign [arrival_stats $pins $corner] first mean last
  return [format "%-24s %-3s %5d pins  earliest %6.1f  mean %6.1f  latest %6.1f  spread %5.1f" \
    $title $corner [llength $pins] $first $mean $last [expr {$last - $first}]]
}

# Clock pins of the registers that a group of ports feeds or is fed by.
proc port_registers {ports} {
  set found {}
  foreach end [find_timing_paths -from [get_ports $ports] -group_path_count 1000 -endpoint_path_count 1] {
    lappend found [clock_pin_of [get_property [$end pin] instance]]
  }
  foreach end [find_timing_paths -to [get_ports $ports] -group_path_count 1000 -endpoint_path_count 1] {
    lappend found [clock_pin_of [get_property [get_property $end startpoint] instance]]
  }
  return [lsort -unique $found]
}

# Insertion is the latest late arrival. Skew is the spread of the arrivals
# midway between early and late, so that it leaves out the derates.
proc clock_figures {channel corners} {
  set block [ord::get_db_block]
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_pins [clock_pin_of [get_cells [$inst getName]]] }
  }
  set sram_names [lmap pin $sram_pins { get_full_name $pin }]
  set core_registers [lmap pin [all_registers -clock clk_core -clock_pins] {
    if {[get_full_name $pin] in $sram_names} continue
    set pin
  }]
  set groups [list clk_core $core_registers "SRAM clock pins" $sram_pins \
                clk_cfg [all_registers -clock clk_cfg -clock_pins] \
                "south chain registers" [port_registers {chain_s_*}] \
                "north chain registers" [port_registers {chain_n_*}]]

  foreach corner $corners {
    foreach {title pins} $groups {
      puts $channel [arrival_line $title $pins $corner]
    }
    set late {}
    set middle {}
    foreach pin [concat $core_registers $sram_pins] {
      lassign [arrival_range $pin $corner] early latest
      lappend late $latest
      lappend middle [expr {($early + $latest) / 2.0}]
    }
    set late [lsort -real $late]
    set middle [lsort -real $middle]
    lassign [arrival_stats [lindex $groups 7] $corner] south_first south_mean south_last
    lassign [arrival_stats [lindex $groups 9] $corner] north_first north_mean north_last
    puts $channel [format "%s: clk_core insertion %.1f ps, skew with the SRAM clock pins %.1f ps" \
      $corner [lindex $late end] [expr {[lindex $middle end] - [lindex $middle 0]}]]
    puts $channel [format "%s: south chain registers lead the north ones by %.1f ps (means), %.1f to %.1f ps (pin to pin)" \
      $corner [expr {$north_mean - $south_mean}] [expr {$north_first - $south_last}] [expr {$north_last - $south_first}]]
  }
}
