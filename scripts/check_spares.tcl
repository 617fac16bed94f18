# The spare cells that flow/spares.tcl placed, on the routed layout and in its netlist.
# CHECK_LAYOUT names the database (default the build's final.odb); the list is the build's
# spares.txt and the netlist its final.v. Prints PASS or FAIL lines and exits 1 on a fault.
source [file join [file dirname [info script]] .. flow libraries.tcl]

set build_dir $::env(BUILD_DIR)
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build_dir/final.odb"}]
set list_file $build_dir/spares.txt
set netlist $build_dir/final.v

set failures 0
proc result {ok rule detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $rule: $detail"
  if {!$ok} {
    incr ::failures
  }
}
proc finish {} {
  puts "spare check: $::failures failed"
  exit [expr {$::failures > 0}]
}

foreach file [list $layout $list_file $netlist] {
  if {![file readable $file]} {
    result 0 inputs "$file is missing"
    finish
  }
}

# the list
set spares {}
set unread {}
set channel [open $list_file]
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 6 || ![string is double -strict [lindex $line 3]]
      || ![string is double -strict [lindex $line 4]]} {
    lappend unread $line
    continue
  }
  lappend spares $line
}
close $channel
result [expr {[llength $spares] > 0 && ![llength $unread]}] spare_list \
  "[llength $spares] spares in $list_file; unread lines: [lrange $unread 0 2]"

read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# place, cell and hold
set misplaced {}
set loose {}
set counts [dict create]
foreach entry $spares {
  lassign $entry group name master_name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend misplaced "$name missing"
    continue
  }
  set location [$inst getLocation]
  set master [[$inst getMaster] getName]
  if {$master ne $master_name || [$inst getOrient] ne $orient
      || [lindex $location 0] != round($x * $dbu) || [lindex $location 1] != round($y * $dbu)} {
    lappend misplaced [format "%s %s at %.3f %.3f %s" $name $master \
      [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}] [$inst getOrient]]
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER} || ![$inst isDoNotTouch]} {
    lappend loose "$name [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch]"
  }
  dict incr counts $master_name
}
result [expr {![llength $misplaced]}] spare_places \
  "[llength $spares] spares with the listed cell, place and orientation; other: [lrange $misplaced 0 4]"
result [expr {![llength $loose]}] spare_hold "fixed and kept from change; not so: [lrange $loose 0 4]"

# connections
# A tie cell drives its group's net; every input of the group is on that net, but the flops'
# clock pins, which are on the clk tree; every output of a spare is open.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set wiring {}
foreach entry $spares {
  lassign $entry group name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set tie_net [$block findNet spare_${group}_lo]
  set tie_driver ""
  if {$tie_net ne "NULL" && [$tie_net getFirstOutput] ne "NULL"} {
    set tie_driver [[[$tie_net getFirstOutput] getInst] getName]
  }
  if {$tie_driver ne "spare_${group}_tie"} {
    lappend wiring "spare_${group}_lo is not driven by spare_${group}_tie"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
    if {[string match TIE* $master_name]} {
      if {$net_name ne "spare_${group}_lo"} {
        lappend wiring "$name/$pin on $net_name"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        lappend wiring "$name/$pin drives $net_name"
      }
    } elseif {$pin eq "CLK"} {
      if {[clock_port $net] ne "clk"} {
        lappend wiring "$name/CLK on $net_name, not on the clk tree"
      }
    } elseif {$net_name ne "spare_${group}_lo"} {
      lappend wiring "$name/$pin on $net_name"
    }
  }
}
result [expr {![llength $wiring]}] spare_wiring \
  "inputs on their group's tie cell, flop clocks on clk, outputs open; faults: [lrange $wiring 0 4]"

# netlist
set channel [open $netlist]
set text [read $channel]
close $channel
set absent {}
foreach entry $spares {
  set name [lindex $entry 1]
  if {[string first " $name (" $text] < 0} {
    lappend absent $name
  }
}
result [expr {![llength $absent]}] spare_netlist "every spare is an instance in $netlist; absent: [lrange $absent 0 4]"

set summary {}
dict for {master_name count} $counts {
  lappend summary "$count $master_name"
}
puts "spares: [join $summary {, }]"
finish
