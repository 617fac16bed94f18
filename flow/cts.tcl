source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $::env(BUILD_DIR)/place.odb
set ::SCAN_EN_FREE 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock gates in the fast threshold
# A gate stands on every path of its branch, so it takes the SLVT twin of its size, as the
# tree's own buffers are.
set db [ord::get_db]
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  regsub {_(R|L|SL)$} [$master getName] _SL twin_name
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && $twin_name ne [$master getName]} {
    $inst swapMaster $twin
    incr gates
  }
}
puts "clock gates swapped to SLVT: $gates"

# SRAM clocks off the tree
# Each SRAM's clock pin hangs on its own clock gate beside it, whose clock input takes the
# free-running clock (specification, section "Clock gates"). The tree builder would balance
# that input like a flop's, and the pin would then come a gate delay after the flops, where it
# must lead them. So the gates' clock inputs are taken off here and hung on the tree by chains
# of their own once it stands, tuned at the macro pins through the gates.
set macro_clocks {}
foreach pin [macro_clock_pins] {
  set macro_iterm [sta::sta_to_db_pin $pin]
  set gate [[[$macro_iterm getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[[$macro_iterm getInst] getName]: its clock pin is not driven by a clock gate"
  }
  set iterm [$gate findITerm CLK]
  lappend macro_clocks [list $iterm [[$iterm getNet] getName] $macro_iterm]
}
foreach entry $macro_clocks {
  [lindex $entry 0] disconnect
}
puts "macro clock gates taken off the tree: [llength $macro_clocks]"

# tree
set tree_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set start [clock seconds]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_buffer BUFx8_ASAP7_75t_SL -max_skew 40
puts "clock_tree_synthesis: [expr {[clock seconds] - $start}] s"

# Spare flops are sinks of the tree; from here on they are held like the other spares.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops held after the tree: $spare_flops"

# a clock of few flops may be left without a tree
foreach clock [all_clocks] {
  set port_net [$block findNet [get_full_name [lindex [get_property $clock sources] 0]]]
  set sinks 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks > 1} {
    set clock_name [get_name $clock]
    insert_buffer -net [get_nets [$port_net getName]] -buffer_cell BUFx8_ASAP7_75t_SL \
      -buffer_name ${clock_name}_root -net_name ${clock_name}_root_net
    puts "clock $clock_name: no tree, a root buffer for its $sinks sinks"
  }
}

estimate_parasitics -placement

# SRAM clocks on the register tree
# Each macro clock gate gets a chain of buffers of its own, one every 60 um or so, since a bare
# wire over that distance costs over 100 ps. A chain starts on the free-running clock's port
# net, or behind a buffer on it that spares the port more loads. The start and length that put
# the macro pin, behind its gate, closest to 50 ps ahead of the flops' mean at both corners are
# kept, and each chain is tuned again once all stand. The early edge meets the macros' 50 ps
# input hold by skew, not by delay cells.
set macro_lead 50.0
set link_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set link_reach 60.0

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc build_link {net iterm name stages} {
  set box [$iterm getBBox]
  set x1 [$box xCenter]
  set y1 [$box yCenter]
  lassign [driver_location $net] x0 y0
  set cells {}
  for {set i 0} {$i < $stages} {incr i} {
    set share [expr {$stages == 1 ? 1.0 : double($i) / ($stages - 1)}]
    set cell [odb::dbInst_create $::block $::link_master ${name}_$i]
    $cell setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_net_$i]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lappend cells $cell
  }
  $iterm connect $net
  return $cells
}

proc remove_link {iterm cells} {
  $iterm disconnect
  foreach cell $cells {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# {corner {mean spread}} of the flops' arrivals
proc flop_figures {clock} {
  set figures {}
  foreach corner $::corners {
    set values [dict values [flop_arrivals $clock $corner]]
    dict set figures $corner [list [mean $values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  return $figures
}

# The clock net that fed the macro gates before the tree, the port's, keeps its name through
# the tree.
set macro_roots [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm source
  if {[dict exists $macro_roots $source]} {
    continue
  }
  set source_net [$block findNet $source]
  set name [string map {. _ / _ [ _ ] _ \\ {}} $source]_macros
  set root [odb::dbInst_create $block $link_master $name]
  $root setLocation {*}[driver_location $source_net]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $source_net
  set root_net [odb::dbNet_create $block ${name}_net]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net
  dict set macro_roots $source $root_net
}
estimate_parasitics -placement

# Taps on the free-running clock's tree: the nets of the buffers between the port and the
# first gates or flops, each with its driver's place and slow-corner arrival. A chain from the
# port alone came 60 to 110 ps too early at SS with up to five buffers, since the gate's own
# delay (about 45 ps at SS) is far less than the tree's below the datapath gate, so a chain may
# also start at a tap whose arrival leaves it one to three buffers to go.
proc free_tree_taps {port_net} {
  set taps {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [string match *_clock_* [$inst getName]] || [string match *_macros [$inst getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set arrival [pin_arrival [sta::db_to_sta_pin [$inst findITerm Y]] slow]
      if {$arrival ne ""} {
        lassign [$inst getLocation] x y
        lappend taps [list $out $x $y $arrival]
      }
      lappend queue $out
    }
  }
  return $taps
}

set gate_delay_estimate 45.0
set stage_delay_estimate 22.0
set tree_taps [free_tree_taps [$block findNet clk]]
puts "free-running clock tree: [llength $tree_taps] buffer nets as taps"

# A chain on a gate's own net slows that branch against the rest of the tree, so the skew
# that a chain adds beyond the tree's own counts six times against it.
set tree_figures [flop_figures clk]
set chains [dict create]
foreach pass {1 2} {
  foreach entry $macro_clocks {
    lassign $entry iterm source macro_iterm
    set root_net [dict get $macro_roots $source]
    set macro [$macro_iterm getInst]
    set pin [sta::db_to_sta_pin $macro_iterm]
    set name [string map {. _ / _ [ _ ] _ \\ {}} [$macro getName]]_clock
    if {[dict exists $chains $name]} {
      remove_link $iterm [dict get $chains $name]
      estimate_parasitics -placement
    }
    set box [$iterm getBBox]
    set figures [flop_figures clk]
    # the six taps whose arrival and distance come nearest to the macro pin's target
    set wanted [expr {[lindex [dict get $figures slow] 0] - $macro_lead - $gate_delay_estimate}]
    set scored {}
    foreach tap $tree_taps {
      lassign $tap net x0 y0 arrival
      set distance [expr {double(abs([$box xCenter] - $x0) + abs([$box yCenter] - $y0)) / $dbu}]
      set stages [expr {1 + int($distance / $link_reach)}]
      lappend scored [list [expr {abs($arrival + $stage_delay_estimate * $stages - $wanted)}] $net]
    }
    set candidates [list $root_net [$block findNet $source]]
    foreach entry [lrange [lsort -real -index 0 $scored] 0 5] {
      lappend candidates [lindex $entry 1]
    }
    set best ""
    foreach net $candidates {
      lassign [driver_location $net] x0 y0
      set distance [expr {double(abs([$box xCenter] - $x0) + abs([$box yCenter] - $y0)) / $dbu}]
      set stages [expr {1 + int($distance / $link_reach)}]
      foreach count [list [expr {$stages - 1}] $stages [expr {$stages + 1}]] {
        if {$count < 1} {
          continue
        }
        set cells [build_link $net $iterm $name $count]
        estimate_parasitics -placement
        set moved $figures
        if {$net eq [$block findNet $source]} {
          set moved [flop_figures clk]
        }
        set error 0.0
        set offsets {}
        foreach corner $corners {
          lassign [dict get $moved $corner] average spread
          set offset [expr {[pin_arrival $pin $corner] - $average}]
          lappend offsets [format %+.1f $offset]
          set added [expr {max(0.0, $spread - [lindex [dict get $tree_figures $corner] 1])}]
          set error [expr {max($error, abs($offset + $macro_lead) + 6.0 * $added)}]
        }
        remove_link $iterm $cells
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $net $count $offsets]
        }
      }
    }
    lassign $best error net count offsets
    dict set chains $name [build_link $net $iterm $name $count]
    estimate_parasitics -placement
    puts "pass $pass, [$macro getName]: $count buffers from [$net getName], [join $offsets { / }] ps from the flops' mean at [join $corners { / }]"
  }
}
dict for {name root_net} $macro_roots {
  if {[llength [$root_net getITerms]] == 1} {
    odb::dbInst_destroy [[$root_net getFirstOutput] getInst]
    odb::dbNet_destroy $root_net
  }
}
global_connect
estimate_parasitics -placement

# port buffers
# Every port that switches meets a buffer first, never logic. Clock ports have their trees.
set port_master BUFx2_ASAP7_75t_R
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set buffered {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} {
    continue
  }
  set input [expr {[$port getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
  }
  if {$bare} {
    set location [[lindex [$port getBPins] 0] getBBox]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_master \
      -location [list [expr {double([$location xCenter]) / $dbu}] [expr {double([$location yCenter]) / $dbu}]] \
      -buffer_name port_buffer -net_name port_net
    lappend buffered [$port getName]
  }
}
puts "ports buffered: [llength $buffered] $buffered"

# Later repairs may take a port buffer out or hang logic on the port's own net (penable met
# an AND gate directly after one build), so the nets at the ports are left as they stand.
set port_nets {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$port getSigType] ni {POWER GROUND} && [$port getName] ni $clock_ports} {
    lappend port_nets [get_nets [$net getName]]
  }
}
set_dont_touch $port_nets
puts "port nets held: [llength $port_nets]"
detailed_placement
estimate_parasitics -placement

# port budgets against the tree
set ::clock_tree_built 1
set ::SCAN_EN_FREE 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_clock_tree clk
report_clock_tree pclk
report_corner_slacks

# repair
set start [clock seconds]
repair_timing -setup -setup_margin 10
puts "repair_timing -setup: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin 10
puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_corner_slacks
set figures [report_clock_tree clk]
report_clock_tree pclk
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt

write_db $::env(BUILD_DIR)/cts.odb
