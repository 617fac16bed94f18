# SEAM_CORNER is slow or fast, one corner a session. SEAM_DIR takes the pair's netlist and the
# reports. SEAM_SPEF_WEST and SEAM_SPEF_EAST replace the routed block's SPEF for one copy.
# SEAM_COPIES=1 times the block alone in the same way, for the figures inside each copy.
# SEAM_SUMMARY=1, in plain tclsh, tabulates those figures from the sessions' results.
set work_dir $::env(SEAM_DIR)
if {[info exists ::env(SEAM_SUMMARY)]} {
  set failures 0
  puts "worst slack (ps) with endpoints inside a copy, the block alone and abutted"
  puts [format "%-6s %-6s %10s %10s %10s" corner check alone u_west u_east]
  foreach corner {slow fast} {
    foreach check {setup hold} {
      set row {}
      foreach scope {alone pair} copies {{u_block} {u_west u_east}} {
        set file $work_dir/inside_${scope}_$corner.txt
        set figures [dict create]
        if {[file readable $file]} {
          set channel [open $file]
          set figures [read $channel]
          close $channel
        }
        foreach copy $copies {
          if {[dict exists $figures $check $copy]} {
            lappend row [format %.1f [dict get $figures $check $copy]]
          } else {
            lappend row missing
            incr failures
          }
        }
      }
      puts [format "%-6s %-6s %10s %10s %10s" $corner $check {*}$row]
    }
  }
  puts "[expr {$failures ? {FAIL} : {PASS}}] inside_summary: $failures figures missing"
  exit [expr {$failures > 0}]
}

set corner $::env(SEAM_CORNER)
set pair [expr {![info exists ::env(SEAM_COPIES)] || $::env(SEAM_COPIES) != 1}]
set scope [expr {$pair ? "pair" : "alone"}]
set copies [expr {$pair ? {u_west u_east} : {u_block}}]
set build_dir $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $work_dir

set failures 0
proc result {ok rule detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $rule: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "seam timing of the $::scope at $::corner: $::failures failed"
  exit [expr {$::failures > 0}]
}

# inputs
set netlist $build_dir/final.v
set spef $build_dir/final_$corner.spef
if {![file exists $spef]} {
  set spef $build_dir/final.spef
}
set spef_files [dict create]
foreach copy $copies {
  dict set spef_files $copy $spef
}
if {$pair && [info exists ::env(SEAM_SPEF_WEST)]} {
  dict set spef_files u_west $::env(SEAM_SPEF_WEST)
}
if {$pair && [info exists ::env(SEAM_SPEF_EAST)]} {
  dict set spef_files u_east $::env(SEAM_SPEF_EAST)
}
switch -- $corner {
  slow { set process SS }
  fast { set process FF }
  default {
    result 0 corner "SEAM_CORNER must be slow or fast, not '$corner'"
    finish
  }
}
foreach file [list $netlist {*}[dict values $spef_files]] {
  if {![file readable $file]} {
    result 0 inputs "$file is missing"
    finish
  }
}

# block ports, from the netlist's declarations
set channel [open $netlist]
set ports {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    dict set ports $name [list $direction $high $low]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $channel
foreach name {clk pclk rst_n scan_en east_smp west_smp east_res west_res} {
  if {![dict exists $ports $name]} {
    result 0 inputs "$netlist declares no port $name"
    finish
  }
}

# pair netlist
# Clocks, reset and scan enable are shared. The cascade runs west to east through the seam,
# and every other port is brought out once for each copy, named after it.
set shared {clk pclk rst_n scan_en}
proc bus {name high} {
  return [expr {$high eq "" ? $name : "\[$high:0\] $name"}]
}
proc bits {name high low} {
  if {$high eq ""} {
    return [list $name]
  }
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names $name\[$bit\]
  }
  return $names
}

# {net {node direction ...}} for the top's own parasitics, a node being a top port or COPY:PIN
set top_nets [dict create]
proc join_net {net high low nodes} {
  foreach bit_net [bits $net $high $low] {
    set bit [string range $bit_net [string length $net] end]
    set members {}
    foreach {node direction} $nodes {
      lappend members $node$bit $direction
    }
    dict set ::top_nets $bit_net $members
  }
}

set top_ports {}
set declarations {}
set connections [dict create]
foreach copy $copies {
  dict set connections $copy {}
}
dict for {name entry} $ports {
  lassign $entry direction high low
  set pin [string map {input I output O} $direction]
  if {!$pair} {
    lappend top_ports $name
    lappend declarations "  $direction [bus $name $high];"
    dict lappend connections u_block ".${name}($name)"
    join_net $name $high $low [list $name $pin u_block:$name $pin]
  } elseif {$name in $shared} {
    lappend top_ports $name
    lappend declarations "  $direction [bus $name $high];"
    foreach copy {u_west u_east} {
      dict lappend connections $copy ".${name}($name)"
    }
    join_net $name $high $low [list $name I u_west:$name I u_east:$name I]
  } elseif {$name in {west_smp west_res}} {
    set seam [string map {west east} $name]
    lappend top_ports $name
    lappend declarations "  input [bus $name $high];" "  wire [bus seam_$seam $high];"
    dict lappend connections u_west ".${name}($name)"
    dict lappend connections u_east ".${name}(seam_$seam)"
    join_net $name $high $low [list $name I u_west:$name I]
    join_net seam_$seam $high $low [list u_west:$seam O u_east:$name I]
  } elseif {$name in {east_smp east_res}} {
    lappend top_ports $name
    lappend declarations "  output [bus $name $high];"
    dict lappend connections u_west ".${name}(seam_$name)"
    dict lappend connections u_east ".${name}($name)"
    join_net $name $high $low [list $name O u_east:$name O]
  } else {
    foreach copy {u_west u_east} side {west east} {
      lappend top_ports ${side}_$name
      lappend declarations "  $direction [bus ${side}_$name $high];"
      dict lappend connections $copy ".${name}(${side}_$name)"
      join_net ${side}_$name $high $low [list ${side}_$name $pin $copy:$name $pin]
    }
  }
}
set pair_netlist $work_dir/vechta_${scope}_$corner.v
set channel [open $pair_netlist w]
puts $channel "// written by scripts/seam_timing.tcl from $netlist"
puts $channel "module vechta_$scope ([join $top_ports {, }]);"
puts $channel [join $declarations \n]
foreach copy $copies {
  puts $channel "  vechta_eq $copy ([join [dict get $connections $copy] {, }]);"
}
puts $channel endmodule
close $channel

# top parasitics
# The copies abut, so a top net has no wire of its own. It still needs a network that joins
# the halves that each copy's SPEF brings, or the reader leaves them apart and a driver sees
# neither the other half's wire nor its load. Each joint is a 1 mOhm resistor.
set pair_spef $work_dir/vechta_${scope}_$corner.spef
set channel [open $pair_spef w]
puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"vechta_$scope\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"seam_timing.tcl\""
puts $channel "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
dict for {net members} $top_nets {
  puts $channel "*D_NET $net 0\n*CONN"
  foreach {node direction} $members {
    puts $channel "[expr {[string first : $node] < 0 ? {*P} : {*I}}] $node $direction"
  }
  puts $channel "*RES"
  set hub [lindex $members 0]
  set index 0
  foreach {node direction} [lrange $members 2 end] {
    puts $channel "[incr index] $hub $node 0.001"
  }
  puts $channel "*END\n"
}
close $channel

# libraries of one corner
# The same views as the flow's corners, with the SRAM's typical view at both.
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*]] {
    read_liberty [string map [list _SS_ _${process}_] $lib]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib

read_verilog $netlist
read_verilog $pair_netlist
link_design vechta_$scope

# clocks, at the grade's clk period in ps
if {![info exists ::env(CLK_PERIOD)]} {
  result 0 inputs "CLK_PERIOD (the clk period in ps) is not set"
  finish
}
set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_propagated_clock [all_clocks]

# on-chip variation, as in the block's constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# functional mode
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# parasitics
# The top's go first. A copy's file then adds to them, and a second read of it would add its
# capacitance again.
read_spef $pair_spef
dict for {copy file} $spef_files {
  read_spef -path $copy $file
  puts "parasitics of $copy: $file"
}

# port budgets of the block, against the mean arrival over both copies
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]
set cascade_budget 810
set reset_budget 600
set scan_budget [expr {0.4 * $clk_period}]
set apb_budget 4500

proc copies_ports {patterns} {
  if {!$::pair} {
    return [get_ports $patterns]
  }
  set names {}
  foreach pattern $patterns {
    lappend names west_$pattern east_$pattern
  }
  return [get_ports $names]
}

set cascade_in [get_ports {west_smp* west_res*}]
set cascade_out [get_ports {east_smp* east_res*}]
set_input_delay {*}$core_side -max $cascade_budget $cascade_in
set_input_delay {*}$core_side -min 0 $cascade_in
set_output_delay {*}$core_side -max $cascade_budget $cascade_out
set_output_delay {*}$core_side -min 0 $cascade_out

set_input_delay {*}$core_side -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_side -min 0 [get_ports rst_n]

set scan_ports_in [copies_ports scan_in*]
set_input_delay {*}$core_side -max $scan_budget $scan_ports_in
set_input_delay {*}$core_side -min 0 $scan_ports_in
set_output_delay {*}$core_side -max $scan_budget [copies_ports scan_out*]
set_output_delay {*}$core_side -min 0 [copies_ports scan_out*]

set apb_in [copies_ports {presetn psel penable pwrite paddr* pwdata*}]
set apb_out [copies_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_side -max $apb_budget $apb_in
set_input_delay {*}$apb_side -min 0 $apb_in
set_output_delay {*}$apb_side -max $apb_budget $apb_out
set_output_delay {*}$apb_side -min 0 $apb_out

# clock-domain crossings, as in the block's constraints
set pclk_first_stages [get_pins -hierarchical u_apb*meta_q*/D]
set apb_names [lmap pin $pclk_first_stages { get_full_name $pin }]
set clk_first_stages {}
foreach pin [get_pins -hierarchical *meta_q*/D] {
  if {[get_full_name $pin] ni $apb_names} {
    lappend clk_first_stages $pin
  }
}
set apb_held [get_cells -hierarchical {u_apb*apb_addr* u_apb*apb_wdata* u_apb*apb_write*}]
set core_held [get_cells -hierarchical {u_regs*core_rdata* u_regs*core_err*}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to $clk_first_stages
set_false_path -hold -from [get_clocks pclk] -to $clk_first_stages
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $pclk_first_stages
set_false_path -hold -from [get_clocks clk] -to $pclk_first_stages
set_max_delay $clk_period -ignore_clock_latency -from $apb_held -to [get_clocks clk]
set_false_path -hold -from $apb_held -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from $core_held -to [get_clocks pclk]
set_false_path -hold -from $core_held -to [get_clocks pclk]
set lockups [get_cells -quiet -hierarchical scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay $clk_period -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
set sets [list $clk_first_stages $pclk_first_stages $apb_held $core_held]
result [expr {0 ni [lmap set $sets { llength $set }]}] crossings_$corner [format \
  "%d clk and %d pclk first stages, %d and %d held registers" {*}[lmap set $sets { llength $set }]]

# worst path of a selection, as slack, start and end
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# seam paths, bit by bit
if {$pair} {
  set seam_buses {east_smp east_res}
  set seam_pins {}
  foreach name $seam_buses {
    lassign [dict get $ports $name] direction high low
    lappend seam_pins {*}[lmap bit [bits $name $high $low] { string cat u_west/ $bit }]
  }
  foreach delay {max min} check {setup hold} {
    set worst [dict create]
    set untimed {}
    set strays {}
    foreach pin $seam_pins {
      set found [worst_path -through [get_pins $pin] -path_delay $delay]
      if {![llength $found] || ![string is double -strict [lindex $found 0]]} {
        lappend untimed $pin
        continue
      }
      lassign $found slack from to
      if {![string match u_west/* $from] || ![string match u_east/* $to]} {
        lappend strays "$pin ($from to $to)"
      }
      regexp {^u_west/(\w+)} $pin -> name
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $pin $from $to]
      }
    }
    result [expr {![llength $untimed]}] seam_${check}_timed_$corner \
      "[expr {[llength $seam_pins] - [llength $untimed]}] of [llength $seam_pins] seam bits timed[expr {[llength $untimed] ? ", not $untimed" : ""}]"
    result [expr {![llength $strays]}] seam_${check}_ends_$corner \
      "[llength $strays] paths through the seam do not run from u_west to u_east[expr {[llength $strays] ? ": $strays" : ""}]"
    dict for {name entry} $worst {
      lassign $entry slack pin from to
      result [expr {$slack >= 0}] seam_${check}_${name}_$corner \
        [format "worst slack %.1f ps through %s, %s to %s" $slack $pin $from $to]
    }
    report_checks -through [get_pins $seam_pins] -path_delay $delay -group_path_count 5 \
      -fields {slew cap fanout} -digits 1 > $work_dir/seam_${check}_$corner.rpt
  }

  # every other path
  # The seam is cut last, once its own figures are taken.
  set_false_path -through [get_pins $seam_pins]
  foreach delay {max min} check {setup hold} {
    set found [worst_path -path_delay $delay]
    if {![llength $found] || ![string is double -strict [lindex $found 0]]} {
      result 0 other_${check}_$corner "no constrained path found"
      continue
    }
    lassign $found slack from to
    result [expr {$slack >= 0}] other_${check}_$corner [format "worst slack %.1f ps, %s to %s" $slack $from $to]
    report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $work_dir/other_${check}_$corner.rpt
  }
}

# inside each copy
# Endpoints inside a copy, the block alone as its reference. In the pair the seam is cut by
# then, so a copy's figures leave out the paths that the seam lines above report.
set endpoints [concat [all_registers -data_pins] [get_pins -hierarchical */ENA]]
set inside [dict create setup {} hold {}]
foreach copy $copies {
  set pins [lmap pin $endpoints {
    expr {[string match $copy/* [get_full_name $pin]] ? $pin : [continue]}
  }]
  foreach delay {max min} check {setup hold} {
    set found [worst_path -to $pins -path_delay $delay]
    if {![llength $pins] || ![llength $found] || ![string is double -strict [lindex $found 0]]} {
      result 0 inside_${check}_${copy}_$corner "no constrained path ends in $copy"
      continue
    }
    lassign $found slack from to
    dict set inside $check $copy $slack
    result [expr {$slack >= 0}] inside_${check}_${copy}_$corner \
      [format "worst slack %.1f ps over %d endpoints, %s to %s" $slack [llength $pins] $from $to]
    report_checks -to $pins -path_delay $delay -group_path_count 5 -fields {slew cap fanout} \
      -digits 1 > $work_dir/inside_${check}_${copy}_$corner.rpt
  }
}
set channel [open $work_dir/inside_${scope}_$corner.txt w]
puts $channel $inside
close $channel

finish
