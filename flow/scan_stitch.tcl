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

# other clocks in one chain
# Flops of any clock but the core clock's rising edge gather in the bin that holds most of
# them. Each one found elsewhere trades places with the nearest core flop of that bin, so
# the chain lengths stay as they are and only one chain crosses clocks.
set core_domain clk/rise
proc foreign_count {bin} {
  set count 0
  foreach member $bin {
    if {[lindex $member 3] ne $::core_domain} {
      incr count
    }
  }
  return $count
}

set host -1
set host_count 0
for {set i 0} {$i < $chain_count} {incr i} {
  set count [foreign_count [lindex $bins $i]]
  if {$count > $host_count} {
    set host $i
    set host_count $count
  }
}
set traded 0
if {$host >= 0} {
  for {set i 0} {$i < $chain_count} {incr i} {
    if {$i == $host} {
      continue
    }
    set bin [lindex $bins $i]
    for {set j 0} {$j < [llength $bin]} {incr j} {
      lassign [lindex $bin $j] inst x y domain
      if {$domain eq $core_domain} {
        continue
      }
      set host_bin [lindex $bins $host]
      set nearest -1
      set best 0
      for {set k 0} {$k < [llength $host_bin]} {incr k} {
        lassign [lindex $host_bin $k] other_inst other_x other_y other_domain
        if {$other_domain ne $core_domain} {
          continue
        }
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest < 0 || $distance < $best} {
          set nearest $k
          set best $distance
        }
      }
      if {$nearest < 0} {
        error "chain $host has no core flop left to trade for [$inst getName]"
      }
      set core_member [lindex $host_bin $nearest]
      lset bins $host $nearest [lindex $bin $j]
      lset bin $j $core_member
      incr traded
    }
    lset bins $i $bin
  }
  puts "flops of other clocks: $host_count in chain $host, $traded traded in"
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

# A synchronizer's first stage must neither end a chain nor drive a lockup latch, because
# the crossings check then sees a second path out of it. Each run of one clock therefore
# ends on another flop, and starts on one where the run has two.
proc is_first_stage {member} {
  return [string match *meta_q* [string map {\\ {}} [[lindex $member 0] getName]]]
}

proc other_stages {run} {
  return [lsearch -all -not -exact [lmap member $run {is_first_stage $member}] 1]
}

proc settle {run} {
  set inner [other_stages $run]
  if {![llength $inner]} {
    error "a run of [llength $run] scan flops holds only synchronizer first stages"
  }
  if {[is_first_stage [lindex $run end]]} {
    set k [lindex $inner end]
    set run [concat [lreplace $run $k $k] [list [lindex $run $k]]]
  }
  set inner [other_stages $run]
  if {[is_first_stage [lindex $run 0]] && [llength $inner] > 1} {
    set k [lindex $inner 0]
    set run [concat [list [lindex $run $k]] [lreplace $run $k $k]]
  }
  return $run
}

# Core flops start and end every chain, as the scan ports' budgets are on the core clock,
# and the flops of other clocks run in its middle between two lockup latches.
proc order_chain {members band} {
  set groups [dict create]
  foreach member $members {
    dict lappend groups [lindex $member 3] $member
  }
  set core_flops {}
  if {[dict exists $groups $::core_domain]} {
    set core_flops [walk [dict get $groups $::core_domain] $band]
    dict unset groups $::core_domain
  }
  if {![dict size $groups]} {
    return [settle $core_flops]
  }
  if {[llength $core_flops] < 2} {
    error "a chain with flops of other clocks has [llength $core_flops] core flops to start and end it"
  }
  set half [expr {[llength $core_flops] / 2}]
  set runs [list [lrange $core_flops 0 $half-1]]
  foreach domain [lsort [dict keys $groups]] {
    lappend runs [walk [dict get $groups $domain] $band]
  }
  lappend runs [lrange $core_flops $half end]
  return [concat {*}[lmap run $runs {settle $run}]]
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
  if {[lindex $chain 0 3] ne $core_domain || [lindex $chain end 3] ne $core_domain} {
    error "chain $i does not start and end on $core_domain flops"
  }
  foreach member $chain next [lrange $chain 1 end] {
    if {[is_first_stage $member] && ($next eq "" || [lindex $next 3] ne [lindex $member 3])} {
      error "chain $i leaves [[lindex $member 0] getName] at a clock change or its end"
    }
  }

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
