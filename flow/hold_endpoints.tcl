# Hold slack of every endpoint under a bound at one corner, with the class of
# its worst path, for the correlation of the route estimate with extraction.
proc write_hold_endpoints {file corner bound} {
  set handle [open $file w]
  puts $handle "endpoint\tclass\tslack_ps"
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $bound \
                      -group_path_count 200000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    set startpoint [get_property $path_end startpoint]
    set end_name [get_full_name $endpoint]
    set start_clock [get_full_name [get_property $path_end startpoint_clock]]
    set end_clock [get_full_name [get_property $path_end endpoint_clock]]
    if {[get_property $endpoint is_port]} {
      set class output_port
    } elseif {[get_property $startpoint is_port]} {
      set class [expr {[string match chain_* [get_full_name $startpoint]] ? "chain_port" : "input_port"}]
    } elseif {[string match */SI $end_name]} {
      set class scan_shift
    } elseif {[string match fakeram* [get_property [get_property $endpoint instance] ref_name]]} {
      set class sram_input
    } elseif {$start_clock ne $end_clock} {
      set class between_clocks
    } else {
      set class register
    }
    puts $handle [format "%s\t%s\t%.2f" $end_name $class [get_property $path_end slack]]
  }
  close $handle
}
