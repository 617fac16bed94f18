source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(BUILD_DIR)/place_global.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set chain_count 16
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# clock of each flop
# The clock pin is traced back through buffers, inverters and clock gates to its port;
# the flop's own edge and the inversions on the way give the edge it captures on.
proc clock_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [list [$port getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master -> kind]} {
      if {[string match *INV $kind]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock net [$net getName] reaches no port"
}

proc flop_domain {inst} {
  lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
  set falling [string match SDFL* [[$inst getMaster] getName]]
  return "$port/[expr {$falling ^ $inverted ? {fall} : {rise}}]"
}

set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set domain [flop_domain $inst]
    dict incr domains $domain
    lappend flops [list $inst $x $y $domain]
  }
}
set flop_count [llength $flops]
puts "scan flops: $flop_count"
dict for {domain count} $domains {
  puts "  $domain: $count"
}

# chains by location
# Four columns of equal count, each cut into four bins of equal count by height.
# A bin is walked from north to south in bands of 10.8 um, alternating direction.
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set sizes {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend sizes [expr {$base + ($i < $extra)}]
}

set by_x [lsort -integer -index 1 $flops]
set bins {}
set start 0
for {set column 0} {$column < 4} {incr column} {
  set column_sizes [lrange $sizes [expr {4 * $column}] [expr {4 * $column + 3}]]
  set column_count [tcl::mathop::+ {*}$column_sizes]
  set column_flops [lsort -integer -decreasing -index 2 \
    [lrange $by_x $start [expr {$start + $column_count - 1}]]]
  incr start $column_count
  set first 0
  foreach size $column_sizes {
    lappend bins [lrange $column_flops $first [expr {$first + $size - 1}]]
    incr first $size
  }
}

set band [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
proc walk {members band} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {-($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $member]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
}

# Flops of one clock edge run together. Those of other clocks go in the middle of a chain,
# so that both ends are on the core clock, as the scan ports' budgets are.
proc order_chain {members band} {
  set groups [dict create]
  foreach member $members {
    dict lappend groups [lindex $member 3] $member
  }
  set core_flops {}
  if {[dict exists $groups clk/rise]} {
    set core_flops [walk [dict get $groups clk/rise] $band]
    dict unset groups clk/rise
  }
  set others {}
  foreach domain [lsort [dict keys $groups]] {
    lappend others {*}[walk [dict get $groups $domain] $band]
  }
  set half [expr {[llength $core_flops] / 2}]
  return [concat [lrange $core_flops 0 $half-1] $others [lrange $core_flops $half end]]
}

# A chain must not end on a synchronizer's first stage: the last other flop moves to the end.
proc is_first_stage {inst} {
  return [regexp {(^|[./])meta_q($|[./\[$])} [string map {\\ {}} [$inst getName]]]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$::block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend inputs $net
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [lindex [$net getITerms] 0]
      set source [$driver getInst]
      $driver disconnect
      odb::dbNet_destroy $net
      remove_unloaded $source
    }
  }
}

# stitching
set lockups 0
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [order_chain [lindex $bins $i] $band]
  set k [expr {[llength $chain] - 1}]
  while {$k > 0 && [is_first_stage [lindex $chain $k 0]]} {
    incr k -1
  }
  set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]

  set net [port_net "scan_in\[$i\]"]
  set previous ""
  foreach member $chain {
    lassign $member inst x y domain
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      # lockup latch, open while the launching clock is low
      set launch [lindex $previous 0]
      set latch [add_cell $lockup_master "scan_lockup_${i}_$lockups" {*}[$launch getLocation]]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${i}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
    set previous $member
  }

  # the port's constant driver gives way to a buffer from the last flop
  set out_net [port_net "scan_out\[$i\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [add_cell $buffer_master "scan_out_buffer_$i" {*}[[lindex $chain end 0] getLocation]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  puts [format "chain %2d: %4d flops, last %s" $i [llength $chain] [[lindex $chain end 0] getName]]
}
puts "lockup latches: $lockups"

global_connect

write_db $::env(BUILD_DIR)/scan_stitch.odb
