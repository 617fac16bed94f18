source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(BUILD_DIR)/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# M1 holds the cells' own pins, so signals take M2 to M7 and the clock trunks M5 to M7
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros stay where the floorplan put them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# room for hold buffers
# The placer leaves a strip along each pin edge empty for the later repairs. The SRAM
# inputs need 50 ps of hold at every corner, about five buffers each, next to the pins.
set halo 2.16
set strip 4.32
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {double([$box xMax]) / $dbu + $halo}]
    set x1 [expr {$x0 + $strip}]
  } else {
    set x1 [expr {double([$box xMin]) / $dbu - $halo}]
    set x0 [expr {$x1 - $strip}]
  }
  create_blockage -soft -region [list $x0 $y0 $x1 $y1]
}

# thin spine
# At six macros the outline leaves a spine of a few rows. It is held for the pass-through
# registers and the merge during global placement, so that the other central units spread
# into the channels. The detailed placer refuses partial blockages over taps, so it goes after.
set core [$block getCoreArea]
set spine_y0 [$core yMin]
set spine_y1 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
      set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
      set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    }
  }
}
set spine_hold ""
if {($spine_y1 - $spine_y0) < 20.0 * $dbu} {
  set spine_hold [create_blockage -max_density 30 -region [list \
    [expr {double([$core xMin]) / $dbu + 25.0}] [expr {double($spine_y0) / $dbu}] \
    [expr {double([$core xMax]) / $dbu - 25.0}] [expr {double($spine_y1) / $dbu}]]]
}

# port registers
# The W and E registers stand beside their cascade pins, within the 405 ps that the port
# budget leaves, and the M registers mid-die. They are held there while the rest is placed.
proc is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc captured_by {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[is_repeater $inst] && ![$iterm isOutputSignal]} {
      set flop [captured_by [[$inst getFirstOutput] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

proc launched_by {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      break
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return ""
}

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set middle [expr {($core_x0 + $core_x1) / 2}]
set held {}
proc pin_y {port} {
  return [expr {double([[[lindex [$port getBPins] 0] getBBox] yCenter]) / $::dbu}]
}

proc hold_at {inst x y} {
  set width [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
  set x [expr {max($::core_x0, min($::core_x1 - $width, $x))}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round(($y - 0.135) * $::dbu)}]
  $inst setPlacementStatus LOCKED
  lappend ::held $inst
}

foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^(west|east)_(smp|res)\[(\d+)\]$} $name -> side bus bit]} {
    continue
  }
  set y [pin_y $port]
  set step [expr {$bus eq "smp" ? 0.0 : 2.0}]
  if {$side eq "west"} {
    set flop [captured_by [$port getNet]]
    if {$flop ne ""} {
      hold_at $flop [expr {$core_x0 + 0.5 + $step}] $y
    }
  } else {
    set flop [launched_by [$port getNet]]
    if {$flop ne ""} {
      hold_at $flop [expr {$core_x1 - 2.0 - $step}] $y
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_cascade[./](smp|res)_m_q\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bus bit]} {
    set y [pin_y [$block findBTerm "west_$bus\[$bit\]"]]
    hold_at $inst [expr {$middle + ($bus eq "smp" ? -2.0 : 1.0)}] $y
  }
}
puts "port and middle registers held: [llength $held]"

global_placement -timing_driven -density 0.6

foreach inst $held {
  $inst setPlacementStatus PLACED
}

if {$spine_hold ne ""} {
  odb::dbBlockage_destroy $spine_hold
}

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $::env(BUILD_DIR)/place_global.odb
