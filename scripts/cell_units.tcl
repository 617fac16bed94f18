proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_[A-Za-z0-9_]+(\[[0-9]+\])?)[./]} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# Synthesis keeps the names of registers and of the lanes' cells, while other logic cells and
# repair buffers have plain numbers. Such a cell is counted in the unit of the named cells that
# its output reaches first, found pass by pass backwards from them. A cell that reaches none (a
# tie cell, a spare) is counted as "(top)". Taps, fill and macros are left out.
proc cell_units {block} {
  set cell_unit [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master] || [string match TAPCELL* $master]
        || [string match FILLER* $master] || [string match DECAP* $master]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit eq "(top)"} {
      lappend pending $inst
    } else {
      dict set cell_unit [$inst getName] $unit
    }
  }
  set passes 0
  while {[llength $pending] > 0 && $passes < 100} {
    incr passes
    set left {}
    foreach inst $pending {
      set found ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set name [[$load getInst] getName]
          if {[$load isInputSignal] && [dict exists $cell_unit $name]} {
            set found [dict get $cell_unit $name]
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        lappend left $inst
      } else {
        dict set cell_unit [$inst getName] $found
      }
    }
    if {[llength $left] == [llength $pending]} {
      break
    }
    set pending $left
  }
  foreach inst $pending {
    dict set cell_unit [$inst getName] "(top)"
  }
  return $cell_unit
}
