# clock arrival figures, shared by the stages from the clock tree on
# An arrival is taken midway between the early and the late one, as the port budgets are.
set corners {slow fast}

proc pin_arrival {pin corner {edge rise}} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock clock_edge rise_early rise_late fall_early fall_late]
        && $clock_edge eq "^"} {
      if {$edge eq "rise" && [string is double -strict $rise_early]} {
        return [expr {($rise_early + $rise_late) / 2.0}]
      }
      if {$edge eq "fall" && [string is double -strict $fall_early]} {
        return [expr {($fall_early + $fall_late) / 2.0}]
      }
    }
  }
  return ""
}

proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# clock pins of the rising-edge flops of a clock; clock gates and macros are no sinks
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# {pin arrival} of each flop at one corner
proc flop_arrivals {clock corner} {
  set found {}
  foreach pin [flop_clock_pins $clock] {
    set arrival [pin_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend found $pin $arrival
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# flops that a port's path starts or ends at
proc port_flops {} {
  set flops [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set flops [get_full_name [[get_property $path endpoint] instance]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1000] {
    dict set flops [get_full_name [[get_property $path startpoint] instance]] 1
  }
  return [dict keys $flops]
}

# clock pins of the macros, each with its clock
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Insertion delay and skew over the flops, the SRAM clock offset from their mean and the
# port flops' spread about it, at each corner; returns {corner {mean skew worst_port worst_macro}}.
proc report_clock_tree {clock} {
  set figures {}
  set ports [port_flops]
  foreach corner $::corners {
    set arrivals [flop_arrivals $clock $corner]
    if {![dict size $arrivals]} {
      puts "clock $clock at $corner: no flop arrivals, the clock is ideal or stopped"
      continue
    }
    set values [dict values $arrivals]
    set average [mean $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock %s at %s: %d flops, insertion %.1f .. %.1f ps, mean %.1f, skew %.1f" \
      $clock $corner [dict size $arrivals] $low $high $average [expr {$high - $low}]]

    set worst_port 0.0
    set worst_name ""
    dict for {pin arrival} $arrivals {
      if {[get_full_name [$pin instance]] in $ports} {
        set offset [expr {$arrival - $average}]
        if {abs($offset) > abs($worst_port)} {
          set worst_port $offset
          set worst_name [get_full_name $pin]
        }
      }
    }
    puts [format "  port flops: worst %+.1f ps from the mean at %s" $worst_port $worst_name]

    set worst_macro 0.0
    foreach pin [macro_clock_pins] {
      set arrival [pin_arrival $pin $corner]
      if {$arrival eq "" || [get_name [lindex [get_property $pin clocks] 0]] ne $clock} {
        continue
      }
      set offset [expr {$arrival - $average}]
      puts [format "  macro %s: %.1f ps, %+.1f from the mean" [get_full_name $pin] $arrival $offset]
      if {abs($offset) > abs($worst_macro)} {
        set worst_macro $offset
      }
    }
    dict set figures $corner [list $average [expr {$high - $low}] $worst_port $worst_macro]
  }
  return $figures
}

# worst slack and total negative slack, setup and hold, at each corner
proc report_corner_slacks {} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
