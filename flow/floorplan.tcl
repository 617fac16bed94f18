source [file join [file dirname [info script]] libraries.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_verilog $::env(BUILD_DIR)/synth.v
link_design vechta_eq

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc on_grid {value pitch {offset 0.0}} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# outline
# The width stays a multiple of the 10.8 um SoC grid and the height a multiple of 2.16 um,
# which keeps rows, M4 tracks and macro pins in step at the core edges. DIE_WIDTH and
# DIE_HEIGHT give the outline for another FF_LANES.
set die_width 248.4
set die_height 192.24
if {[info exists ::env(DIE_WIDTH)]} {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
}

# Each edge keeps only the inset that it needs, on the grid of rows and sites. The cells'
# layers reach 23 nm past their rows and must stay inside the die, so north and south, which
# hold only the macro tiers, keep one row. West and east keep the 0.48 um cascade pins clear of
# the rows.
set inset_west 0.54
set inset_east 0.54
set inset_north 0.27
set inset_south 0.27
set row_height 0.270

set core_x0 $inset_west
set core_y0 $inset_south
set core_x1 [expr {$die_width - $inset_east}]
set core_y1 [expr {$die_height - $inset_north}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# macros by role
proc macros_of {role} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^${role}\[./\]g_macro\\\[(\\d+)\\\]\[./\]u_sram\[./\]u_macro\$" $name -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set coef_macros [macros_of u_coef_store]
set hist_macros [macros_of u_hist_store]
set phase_macros [macros_of u_phase_store]
set north_tier $coef_macros
set south_tier [concat $hist_macros $phase_macros]

set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_count
  }
}
set placed_count [expr {[llength $north_tier] + [llength $south_tier]}]
if {$placed_count != $block_count || $placed_count == 0} {
  error "found $placed_count macros by role out of $block_count block instances"
}
puts "macros: [llength $coef_macros] coefficient, [llength $hist_macros] history,\
  [llength $phase_macros] phase"

# columns and channels
# Macros pair up pin edge to pin edge across a channel: MY puts the pins on the east edge,
# R0 on the west. With an odd count the last macro faces a channel of its own at the east
# end (a third channel at ten macros). Back edges abut.
set macro_master [[lindex $north_tier 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set columns [expr {max([llength $north_tier], [llength $south_tier])}]
set pairs [expr {$columns / 2}]
set lone [expr {$columns % 2}]

set weights {}
for {set i 0} {$i < $pairs} {incr i} {
  lappend weights 2
}
if {$lone} {
  lappend weights 1
}
set free_width [expr {$core_x1 - $core_x0 - $columns * $macro_width}]
set weight_sum [tcl::mathop::+ {*}$weights]
set channel_widths [lmap weight $weights {
  expr {round($free_width * $weight / $weight_sum * 1000) / 1000.0}
}]

set column_x {}
set column_orient {}
set channels {}
set x $core_x0
for {set i 0} {$i < $pairs} {incr i} {
  lappend column_x $x
  lappend column_orient MY
  set x [expr {$x + $macro_width}]
  set width [lindex $channel_widths $i]
  lappend channels [list $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
  lappend column_x $x
  lappend column_orient R0
  set x [expr {$x + $macro_width}]
}
if {$lone} {
  lappend channels [list $x [expr {$core_x1 - $macro_width}]]
  lappend column_x [expr {$core_x1 - $macro_width}]
  lappend column_orient R0
} else {
  lset column_x end [expr {$core_x1 - $macro_width}]
  lset channels end 1 [expr {$core_x1 - $macro_width}]
}

# tiers at the north and south core edges
# The macro pins lie on the M4 tracks (pitch 48 nm) only when a macro's origin does, so each
# tier stands on the track next to its core edge, at most 48 nm inside it.
set track_pitch 0.048
set north_y [expr {floor(($core_y1 - $macro_height) / $track_pitch + 1e-6) * $track_pitch}]
set south_y [expr {ceil($core_y0 / $track_pitch - 1e-6) * $track_pitch}]
set spine_y0 [expr {$south_y + $macro_height}]
set spine_y1 $north_y
set spine_height [expr {$spine_y1 - $spine_y0}]
if {$spine_height < 8 * $row_height} {
  error "spine of [format %.2f $spine_height] um between the tiers is too low"
}

foreach tier [list $north_tier $south_tier] y [list $north_y $south_y] {
  foreach inst $tier x $column_x orient $column_orient {
    if {$inst eq ""} {
      continue
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

foreach inst [concat $north_tier $south_tier] {
  set box [$inst getBBox]
  puts [format "macro %-44s %-2s x %7.3f .. %7.3f  y %7.3f .. %7.3f" [$inst getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
foreach channel $channels name [lrange {A B C D E} 0 [llength $channels]-1] {
  puts [format "channel %s x %7.3f .. %7.3f  width %6.3f" $name {*}$channel \
    [expr {[lindex $channel 1] - [lindex $channel 0]}]]
}
puts [format "spine y %7.3f .. %7.3f  height %6.3f" $spine_y0 $spine_y1 $spine_height]

# taps and keep-outs
set macro_halo 2.16
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

foreach inst [concat $north_tier $south_tier] {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max([um [$box xMin]] - $macro_halo, $core_x0)}] \
    [expr {max([um [$box yMin]] - $macro_halo, $core_y0)}] \
    [expr {min([um [$box xMax]] + $macro_halo, $core_x1)}] \
    [expr {min([um [$box yMax]] + $macro_halo, $core_y1)}]]
}

# Row pieces left without a tap, such as those under 14 um beside a macro, are blocked whole.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xCenter]
  }
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped || [um [$box dx]] < 14.0} {
    create_blockage -region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    incr short_rows
  }
}
puts "blocked rows without taps: $short_rows"

# cascade pins
# Each east pin copies its west partner's offset, layer and width, so abutted copies meet.
# macro clock gates
# Each SRAM has a clock gate of its own that drives its clock pin alone (specification, section
# "Clock gates"). The RTL's ICGx1 would take about 127 ps at SS there, with a transition past
# the macro's clock tables, so the gate takes the x5 size in the fast threshold (about 44 ps)
# and stands in the first free site beside the pin, just outside the keep-out, fixed from here
# on. The clock tree stage then tunes the macro's chain through it.
set macro_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE"} {
    lappend fixed_boxes [$inst getBBox]
  }
}

proc site_free {x0 y0 x1 y1} {
  foreach box $::fixed_boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  return 1
}

set macro_gates 0
foreach macro [concat $north_tier $south_tier] {
  set pin [$macro findITerm clk]
  set net [$pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[$macro getName]: its clock pin is not driven by a clock gate"
  }
  set gate [$driver getInst]
  $gate swapMaster $macro_gate_master
  set pin_box [$pin getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $pin_y && $pin_y < [$box yMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "[$macro getName]: no row at its clock pin"
  }
  set row_box [$row getBBox]
  set site [$row getSpacing]
  set width [$macro_gate_master getWidth]
  set halo_dbu [expr {round($macro_halo * $dbu)}]
  set macro_box [$macro getBBox]
  # the pin edge faces the channel: east for a mirrored column, west otherwise
  if {[$macro getOrient] eq "MY"} {
    set x [expr {[$macro_box xMax] + $halo_dbu}]
    set step $site
  } else {
    set x [expr {[$macro_box xMin] - $halo_dbu - $width}]
    set step [expr {-$site}]
  }
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
  if {$step > 0 && $x < [$macro_box xMax] + $halo_dbu} {
    incr x $site
  }
  set placed 0
  for {set i 0} {$i < 40} {incr i} {
    if {[site_free $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]} {
      set placed 1
      break
    }
    incr x $step
  }
  if {!$placed} {
    error "[$macro getName]: no free site for its clock gate beside the pin"
  }
  $gate setOrient [$row getOrient]
  $gate setLocation $x [$row_box yMin]
  $gate setPlacementStatus FIRM
  lappend fixed_boxes [$gate getBBox]
  puts [format "macro clock gate %s: %s at x %.3f y %.3f, %.2f um from the pin" [$gate getName] \
    [$macro_gate_master getName] [um $x] [um [$row_box yMin]] \
    [um [expr {abs(($x + $width / 2) - ([$pin_box xMin] + [$pin_box xMax]) / 2) + abs([$row_box yMin] + [$row_box dy] / 2 - $pin_y)}]]]
  incr macro_gates
}
if {$macro_gates != $block_count} {
  error "$macro_gates macro clock gates placed for $block_count macros"
}

set pin_length 0.48
set cascade_bits [llength [get_ports west_smp*]]
set pin_pitch [expr {min(0.96, floor(($spine_height - 1.0) / $cascade_bits / 0.192) * 0.192)}]
if {$pin_pitch < 0.192} {
  error "spine of [format %.2f $spine_height] um cannot take $cascade_bits cascade pins a layer"
}
set first_y [expr {($spine_y0 + $spine_y1) / 2 - ($cascade_bits - 1) * $pin_pitch / 2}]

foreach {west east layer width track_offset track_pitch} {
  west_smp east_smp M4 0.024 0.012 0.048
  west_res east_res M6 0.032 0.016 0.064
} {
  for {set bit 0} {$bit < $cascade_bits} {incr bit} {
    set y [on_grid [expr {$first_y + $bit * $pin_pitch}] $track_pitch $track_offset]
    place_pin -pin_name "$west\[$bit\]" -layer $layer \
      -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length $width]
    place_pin -pin_name "$east\[$bit\]" -layer $layer \
      -location [list [expr {$die_width - $pin_length / 2}] $y] -pin_size [list $pin_length $width]
  }
}

# north pins
proc place_north {ports center pitch} {
  set x [expr {$center - ([llength $ports] - 1) * $pitch / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer M5 \
      -location [list [on_grid $x 0.048 0.012] [expr {$::die_height - $::pin_length / 2}]] \
      -pin_size [list 0.024 $::pin_length]
    set x [expr {$x + $pitch}]
  }
}

proc bus {name} {
  return [lsort -dictionary [lmap port [get_ports $name\[*\]] {get_full_name $port}]]
}

set middle [expr {$die_width / 2}]
place_north clk $middle 0
place_north rst_n [expr {$middle + 1.92}] 0

set apb_ports [concat pclk presetn psel penable pwrite [bus paddr] [bus pwdata] [bus prdata] \
  pready pslverr irq]
set scan_ports scan_en
foreach in [bus scan_in] out [bus scan_out] {
  lappend scan_ports $in $out
}
set first_channel [lindex $channels 0]
set last_channel [lindex $channels end]
place_north $apb_ports [expr {([lindex $first_channel 0] + [lindex $first_channel 1]) / 2}] 0.48
place_north $scan_ports [expr {([lindex $last_channel 0] + [lindex $last_channel 1]) / 2}] 0.96

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$port getName] has no pin"
  }
}

# scan flops
# Each flop is swapped by hand for its scan twin of the same drive and threshold, because
# no scan command serves this kit. ASAP7's scan flops give QN only, so the chains invert.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    return "SDF${edge}x${drive}_ASAP7_75t_${vt}"
  }
  return ""
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match SDF* $master_name]} {
    continue
  }
  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    error "[$inst getName]: $master_name has no scan twin; keep it out of synthesis"
  }
  set twin [[ord::get_db] findMaster $twin_name]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped"

# read once the flops carry their final masters, so that no exception is lost with them
read_sdc $::env(SDC_FILE)

write_db $::env(BUILD_DIR)/floorplan.odb
