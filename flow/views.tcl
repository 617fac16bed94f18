# VIEW_MODE is func or shift. CORNER is SS, TT or FF for a timing view, one corner a session:
# with several corners loaded, the model generator gives every view the slow corner's
# clock-to-output. CORNER=layout writes the mode's resolved constraints instead, at the grade
# that CLK_PERIOD gives, as VIEW_SDC_NAME. The SS session of the functional mode also writes the
# LEF abstract.
set mode $::env(VIEW_MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {SS TT FF layout}} {
  error "VIEW_MODE must be func or shift and CORNER SS, TT, FF or layout, not '$mode' and '$corner'"
}
set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $view_dir

# resolved constraints
# They are written with the layout's two corners and the SDC's driving cell, so that the
# constraints of both modes and both grades resolve their port budgets alike.
if {$corner eq "layout"} {
  source [file join [file dirname [info script]] corners.tcl]
  read_db $build_dir/final.odb
  foreach layout_corner {slow fast} {
    read_spef -corner $layout_corner $build_dir/final.spef
  }
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view_dir/$::env(VIEW_SDC_NAME)
  exit
}

# libraries of one corner
# The SRAM has a typical view only, which serves every corner.
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*]] {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $build_dir/final.odb

# extracted timing, as at the end of the flow
# The kit's extraction rules hold a single process corner, so an extraction per corner would
# only repeat final.spef. The comparison with the routed netlist reads the same file.
set ::SIGNOFF_MODE $mode
set ::SDC_DRIVING_CELL 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The shift views leave scan_en free. Held high as in the shift mode, it has no arc and the view
# equals the functional one, scan_in and scan_out included. Free, it gets its setup and hold at
# both clocks, which the chip needs to time the switch between shift and capture.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
read_spef $build_dir/final.spef
report_checks -path_delay min_max -format end -group_path_count 3

# timing view
# The clock-to-output arcs are written without the SDC's derates, while the setup and hold arcs
# already carry them. The top applies the block's derates to the model's cell.
set view vechta_eq_${mode}_$corner
write_timing_model -library_name $view -cell_name vechta_eq $view_dir/$view.lib

if {$mode ne "func" || $corner ne "SS"} {
  exit
}

# abstract
# The database gives the supply pins stubs at the die edges beside their straps. Each pin takes
# its net's whole straps on M8 and M9 instead, because the obstructions above M7 are taken out
# below.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set strap_layers [list [$tech findLayer M8] [$tech findLayer M9]]
foreach net {VDD VSS} {
  set bpin [lindex [[$block findBTerm $net] getBPins] 0]
  foreach box [$bpin getBoxes] {
    if {[$box getTechLayer] in $strap_layers} {
      odb::dbBox_destroy $box
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] in $strap_layers} {
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
  }
}
set lef $view_dir/vechta_eq.lef
write_abstract_lef -bloat_occupied_layers $lef

# Signals are routed up to M7 and M8 and M9 hold only the supply straps, which are pins, so the
# obstructions that the writer puts over the whole die on the layers above M7 are taken out.
# The top can then route over the block between the straps.
set top_number [[$tech findLayer M7] getNumber]
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set kept {}
set section ""
set dropped {}
foreach line $lines {
  set text [string trim $line]
  if {$text eq "OBS"} {
    set section obs
  } elseif {$section ne "" && $text eq "END"} {
    set section ""
  } elseif {$section ne "" && [regexp {^LAYER (\S+) ;$} $text -> name]} {
    set layer [$tech findLayer $name]
    set section [expr {$layer ne "NULL" && [$layer getNumber] > $top_number ? "dropped" : "obs"}]
    if {$section eq "dropped"} {
      lappend dropped $name
      continue
    }
  } elseif {$section eq "dropped"} {
    continue
  }
  lappend kept $line
}
set channel [open $lef w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "obstructions taken out of $lef on [join $dropped {, }]"
