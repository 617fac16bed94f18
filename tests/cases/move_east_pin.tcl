# Writes a copy of a placed DEF with east_smp[3] moved 0.96 um north, so that it no longer
# sits at its west partner's offset. scripts/check_floorplan.tcl must report FAIL pin_pairs
# and exit 1 on the copy.
#   tclsh tests/cases/move_east_pin.tcl build/vechta_eq/place.def build/vechta_eq/moved_pin.def

lassign $argv source target
set pin {east_smp[3]}
set shift_um 0.96

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set dbu 0
foreach line $lines {
  if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    break
  }
}
if {$dbu == 0} {
  error "$source has no UNITS line"
}

set start [lsearch -regexp $lines "^\\s*- [string map {[ \\[ ] \\]} $pin] "]
if {$start < 0} {
  error "$source has no pin $pin"
}
set moved 0
for {set i $start} {$i < $start + 6} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^(.*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$} $line -> head x y tail]} {
    lset lines $i "$head$x [expr {$y + round($shift_um * $dbu)}]$tail"
    set moved 1
    break
  }
}
if {!$moved} {
  error "$pin in $source has no placed location"
}

set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "moved $pin by $shift_um um in $target"
