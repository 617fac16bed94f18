# Spare cells for a late fix in metal only
#
# Groups of spare gates and a spare flop are placed after the scan chains are stitched and
# before detailed placement. The channels and the spine are found from the macros' places,
# the groups are spread over them by the placed cells' area, and each group takes one row
# window clear of taps, macro keep-outs and the hold-buffer strips. Inputs are tied low
# through a tie cell of the group, outputs stay open. The flops' clock pins are on clk, so
# that a fix by metal needs no clock wire: the tree builder takes them as sinks and balances
# them. The mix, the count and the reasons are in the specification's Spare cells section.
source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(BUILD_DIR)/scan_stitch.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the mix of one group: name, cell, count
# Low threshold, the middle of the three the design uses, so that a spare on a path that a
# fix lengthens is no slower than the cells round it.
set group_mix {
  inv   INVx2_ASAP7_75t_L   3
  buf   BUFx2_ASAP7_75t_L   1
  bufx4 BUFx4_ASAP7_75t_L   1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   1
  ao22  AO22x1_ASAP7_75t_L  1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_L  1
}
set tie_master_name TIELOx1_ASAP7_75t_L
# bins for the cell density
set bin 5.4

proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set group_cells 0
foreach {kind master_name count} $group_mix {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "no cell $master_name"
  }
  incr group_cells $count
}
set tie_master [$db findMaster $tie_master_name]

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![is_physical $master]} {
    incr placed_cells
  }
}
# 31 groups, one spare in a hundred placed cells of release 1.2. The count stays fixed since
# then: at 1% of its own placed cells the layout built at 900 MHz took 32 groups, and the chip's
# list of spares is planned for 527 cells.
set groups 31
puts [format "placed cells %d: %d groups of %d spares and a tie cell, %.2f%% of them" $placed_cells \
  $groups $group_cells [expr {100.0 * $groups * $group_cells / $placed_cells}]]

# channels and spine
# Macro keep-outs are the hard blockages round the macros; their union in x gives the macro
# columns, in y the tiers. The gaps between columns are the channels, between tiers the
# spine. Both run across the whole core.
set keep_outs {}
set strips {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$blockage isSoft]} {
    lappend strips $rect
  } else {
    lappend keep_outs $rect
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {![llength $keep_outs]} {
  error "no macro keep-out found"
}

proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}
proc gaps {intervals low high} {
  set gaps {}
  set at $low
  foreach interval [merge_intervals $intervals] {
    lassign $interval start end
    if {$start > $at} {
      lappend gaps [list $at [expr {min($start, $high)}]]
    }
    set at [expr {max($at, $end)}]
  }
  if {$at < $high} {
    lappend gaps [list $at $high]
  }
  return $gaps
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set channels [gaps [lmap box $keep_outs {list [lindex $box 0] [lindex $box 2]}] $core_x0 $core_x1]
set spines [gaps [lmap box $keep_outs {list [lindex $box 1] [lindex $box 3]}] $core_y0 $core_y1]
if {![llength $channels] || ![llength $spines]} {
  error "no channel or no spine between the macro keep-outs"
}
set regions {}
foreach channel $channels {
  puts [format "channel x %7.3f .. %7.3f" {*}$channel]
  lappend regions [list [lindex $channel 0] $core_y0 [lindex $channel 1] $core_y1]
}
foreach spine $spines {
  puts [format "spine   y %7.3f .. %7.3f" {*}$spine]
  lappend regions [list $core_x0 [lindex $spine 0] $core_x1 [lindex $spine 1]]
}

proc inside {x y rects} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# cell density
# Standard-cell area by bin, over the bins whose centre lies in a channel or the spine and
# outside the keep-outs and the hold-buffer strips.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]
set mass [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {int(([um [$box xCenter]] - $core_x0) / $bin)}]
  set row [expr {int(([um [$box yCenter]] - $core_y0) / $bin)}]
  dict incr mass "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
}
set bins {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_x0 + ($column + 0.5) * $bin}]
    set y [expr {$core_y0 + ($row + 0.5) * $bin}]
    if {[inside $x $y $regions] && ![inside $x $y $keep_outs] && ![inside $x $y $strips]
        && [dict exists $mass "$column $row"]} {
      lappend bins [list $x $y [expr {double([dict get $mass "$column $row"]) / $dbu / $dbu}]]
    }
  }
}
puts "bins with cells in the channels and the spine: [llength $bins]"

# Recursive bisection: a set of bins is cut across its longer side where the cell area
# divides in the ratio of the groups on each side, down to one group a set. Each group goes
# to the area-weighted centre of its set.
proc bisect {bins count} {
  set total 0.0
  set sx 0.0
  set sy 0.0
  foreach item $bins {
    lassign $item x y m
    set total [expr {$total + $m}]
    set sx [expr {$sx + $x * $m}]
    set sy [expr {$sy + $y * $m}]
  }
  if {$count == 1} {
    return [list [list [expr {$sx / $total}] [expr {$sy / $total}] $total]]
  }
  set xs [lmap item $bins {lindex $item 0}]
  set ys [lmap item $bins {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $axis $bins]
  set low_count [expr {$count / 2}]
  set goal [expr {$total * $low_count / $count}]
  set sum 0.0
  set cut 0
  foreach item $sorted {
    if {$sum >= $goal && $cut > 0} {
      break
    }
    set sum [expr {$sum + [lindex $item 2]}]
    incr cut
  }
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  return [concat [bisect [lrange $sorted 0 $cut-1] $low_count] \
    [bisect [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}
if {[llength $bins] < $groups} {
  error "[llength $bins] bins for $groups groups"
}
set targets [bisect $bins $groups]

# free windows in the rows
# Taps are the fixed cells at this stage. A window must also keep off the keep-outs, the
# hold-buffer strips and the groups already placed.
set row_obstacles [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_obstacles [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

proc free_window {tx ty width} {
  set best {}
  set best_cost 1e30
  foreach row $::row_list {
    lassign $row y0 y1 x0 x1 site orient
    set row_y [expr {($y0 + $y1) / 2.0}]
    set dy [expr {abs($row_y - [dbu $ty])}]
    if {$dy > [dbu 30.0] || $dy >= $best_cost} {
      continue
    }
    set blocked {}
    if {[dict exists $::row_obstacles $y0]} {
      set blocked [dict get $::row_obstacles $y0]
    }
    foreach rect [concat $::keep_outs $::strips] {
      lassign $rect rx0 ry0 rx1 ry1
      if {[dbu $ry0] < $y1 && [dbu $ry1] > $y0} {
        lappend blocked [list [dbu $rx0] [dbu $rx1]]
      }
    }
    foreach free [gaps $blocked $x0 $x1] {
      lassign $free low high
      set low [expr {$x0 + int(ceil(double($low - $x0) / $site)) * $site}]
      set high [expr {$x0 + int(floor(double($high - $x0) / $site)) * $site}]
      if {$high - $low < $width} {
        continue
      }
      set x [expr {[dbu $tx] - $width / 2}]
      set x [expr {$x0 + round(double($x - $x0) / $site) * $site}]
      set x [expr {max($low, min($high - $width, $x))}]
      set cost [expr {abs($x + $width / 2 - [dbu $tx]) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y0 $orient]
      }
    }
  }
  return $best
}

# groups
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "clk reaches no net"
}
set report [open $::env(BUILD_DIR)/spares.txt w]
puts $report "# spare cells: group instance cell x_um y_um orientation (written by flow/spares.tcl)"
set counts [dict create]
set index 0
foreach target $targets {
  lassign $target tx ty share
  set group [format g%02d $index]
  set members {}
  foreach {kind master_name count} $group_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend members [list spare_${group}_$kind$k $master_name]
    }
  }
  # the tie cell in the middle of its row of spares
  set members [linsert $members [expr {[llength $members] / 2}] [list spare_${group}_tie $tie_master_name]]
  set width 0
  foreach member $members {
    incr width [[$db findMaster [lindex $member 1]] getWidth]
  }
  set window [free_window $tx $ty $width]
  if {$window eq ""} {
    error [format "group %s: no free window of %.2f um near %.1f %.1f" $group [um $width] $tx $ty]
  }
  lassign $window x y orient

  set tie_net [odb::dbNet_create $block spare_${group}_lo]
  $tie_net setSigType SIGNAL
  set placed {}
  foreach member $members {
    lassign $member name master_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend placed $inst
    puts $report [format "%s %s %s %.3f %.3f %s" $group $name $master_name [um $x] [um $y] $orient]
    dict incr counts $master_name
    incr x [$master getWidth]
  }
  dict lappend row_obstacles $y [list [lindex $window 0] $x]
  foreach inst $placed {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$master_name eq $tie_master_name} {
        $iterm connect $tie_net
      } elseif {[$iterm isInputSignal]} {
        # the flops are clocked by clk; every other input is tied low
        $iterm connect [expr {$pin eq "CLK" ? $clock_net : $tie_net}]
      }
    }
    # The tree builder stops on a flop held against change, so the flops are held only once
    # the tree is built (flow/cts.tcl).
    if {![string match SDF* $master_name]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  puts [format "group %s at %7.2f %7.2f: %d cells, %.0f um2 of logic in its share" \
    $group [um [lindex $window 0]] [um $y] [llength $placed] $share]
  incr index
}
close $report
global_connect

set total 0
dict for {master_name count} $counts {
  puts [format "spares %-22s %4d" $master_name $count]
  incr total $count
}
puts "spares placed: $total cells in $groups groups"

write_db $::env(BUILD_DIR)/spares.odb
