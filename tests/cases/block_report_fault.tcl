# Writes a copy of the routed database with one fault, on which scripts/block_report.tcl must fail.
#   late_clock: a chain of buffers adds at least 100 ps at slow to the latest flop's clock, so
#               the skew and insertion checks fail at slow
#   slvt:       standard cells are swapped to their SLVT twins until 30% are SLVT, so the
#               threshold mix check fails
# Run with BUILD_DIR, PLATFORM_DIR and SDC_FILE set, and FAULT and FAULT_DB naming the fault
# and the copy.

set flow_dir [file join [file dirname [info script]] .. .. flow]
source $flow_dir/corners.tcl
source $flow_dir/clock_report.tcl

set fault $::env(FAULT)
read_db $::env(BUILD_DIR)/final.odb
set db [ord::get_db]
set block [ord::get_db_block]

switch -- $fault {
  late_clock {
    foreach corner $corners {
      set spef $::env(BUILD_DIR)/final_$corner.spef
      if {![file exists $spef]} {
        set spef $::env(BUILD_DIR)/final.spef
      }
      read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    set latest ""
    dict for {pin arrival} [flop_arrivals clk slow] {
      if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list $pin $arrival]
      }
    }
    lassign $latest pin before
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set stages 0
    set after $before
    while {$after - $before < 100.0} {
      if {$stages == 20} {
        error "20 buffers add only [expr {$after - $before}] ps at $name"
      }
      $iterm disconnect
      set cell [odb::dbInst_create $block $buffer late_clock_$stages]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block late_clock_$stages]
      $net setSigType CLOCK
      [$cell findITerm Y] connect $net
      $iterm connect $net
      incr stages
      set after [pin_arrival [sta::db_to_sta_pin $iterm] slow]
    }
    puts [format "late_clock: %d buffers on %s, %.1f to %.1f ps at slow" $stages $name $before $after]
  }
  slvt {
    set cells 0
    set slvt 0
    set others {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
      }
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      } else {
        lappend others $inst
      }
    }
    foreach inst $others {
      if {$slvt >= 0.3 * $cells} {
        break
      }
      regsub {_(R|L)$} [[$inst getMaster] getName] _SL twin_name
      set twin [$db findMaster $twin_name]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr slvt
      }
    }
    puts [format "slvt: %d of %d cells SLVT" $slvt $cells]
  }
  default {
    error "FAULT must be late_clock or slvt, not '$fault'"
  }
}

write_db $::env(FAULT_DB)
