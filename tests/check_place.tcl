source flow/libraries.tcl
read_db $::env(BUILD_DIR)/place.odb
read_sdc $::env(SDC_FILE)
set faults 0
proc verdict {ok rule detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $rule: $detail"
  if {!$ok} { incr ::faults }
}

# constraints
set report $::env(BUILD_DIR)/check_setup.rpt
check_setup -verbose > $report
verdict [expr {[file size $report] == 0}] constraints "check_setup lists [file size $report] bytes in $report"

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set outside {}
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach other $macros {
    if {$other eq $inst} { break }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend overlaps "[$inst getName]/[$other getName]"
    }
  }
}
verdict [expr {[llength $macros] > 0 && ![llength $outside]}] macros "[llength $macros] placed inside the core; outside or unplaced: $outside"
verdict [expr {![llength $overlaps]}] macro_overlap "overlapping: $overlaps"
verdict [expr {![catch {check_placement -verbose} message]}] placement "check_placement [expr {$message eq {} ? {found nothing} : $message}]"

# supply pins and grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}
        && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS})} {
      incr open_pins
    }
  }
}
verdict [expr {$open_pins == 0}] supply_pins "$open_pins supply pins not on VDD or VSS"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict $ok grid_$net [expr {$ok ? "every shape of $net is connected" : $message}]
}

puts "placement check: $faults failed"
exit [expr {$faults > 0}]
