# Clock gates of the routed layout: the buffers and sinks behind each gate.
# Writes one line a gate, "gate GATE flops N latches N buffers N macros N", and one line a
# buffer behind it, "buffer GATE BUFFER", to $env(GATE_TREES). A gate behind another gate is
# listed on its own, and its buffers and sinks count for it alone.

read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set out [open $::env(GATE_TREES) w]

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

set gates 0
foreach gate [$block getInsts] {
  if {![is_gate $gate]} {
    continue
  }
  incr gates
  set name [$gate getName]
  set flops 0
  set latches 0
  set macros 0
  set buffers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        incr macros
      } elseif {[is_gate $inst]} {
        continue
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend buffers [$inst getName]
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr flops
      } elseif {[regexp {^DLL|^DHL} $master]} {
        incr latches
      } else {
        error "$name: [$inst getName] ($master) on the gated clock is no buffer, flop, gate or macro"
      }
    }
  }
  puts $out [format "gate %s flops %d latches %d buffers %d macros %d" $name $flops $latches \
    [llength $buffers] $macros]
  foreach buffer $buffers {
    puts $out "buffer $name $buffer"
  }
}
close $out
puts "clock gates: $gates, written to $::env(GATE_TREES)"
if {$gates == 0} {
  error "no clock gate found"
}
