set side $::env(COMPARE_SIDE)
set work_dir $::env(COMPARE_DIR)
set limit 10.0
set kinds {setup hold clock_to_output_max clock_to_output_min}
file mkdir $work_dir

set failures 0
proc result {ok rule detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $rule: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

proc listed {names} {
  set shown [lrange $names 0 9]
  if {[llength $names] > 10} {
    lappend shown "and [expr {[llength $names] - 10}] more"
  }
  return [join $shown {, }]
}

# worst differences over the views, and the ports that no view times
if {$side eq "summary"} {
  set worst [dict create]
  set totals [dict create]
  set untimed [dict create]
  foreach view $::env(COMPARE_VIEWS) {
    set file $work_dir/summary_$view.tsv
    if {![file readable $file]} {
      result 0 views_summary_$view "$file is missing"
      continue
    }
    foreach line [read_lines $file] {
      if {[llength $line] != 6 || [lindex $line 0] ni $kinds || ![string is double -strict [lindex $line 2]]} {
        result 0 views_summary_$view "unparsed line in $file: $line"
        continue
      }
      lassign $line kind count difference port edge clock
      if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference "$view $port $edge, $clock"]
      }
      dict incr totals $kind $count
    }
    set file $work_dir/untimed_$view.tsv
    if {![file readable $file]} {
      result 0 views_summary_$view "$file is missing"
      continue
    }
    foreach line [read_lines $file] {
      if {$line eq ""} {
        continue
      }
      lassign $line port loads
      dict lappend untimed $port $loads
    }
  }
  set views [llength $::env(COMPARE_VIEWS)]
  set open_ports {}
  set unread {}
  dict for {port loads} $untimed {
    if {[llength $loads] < $views} {
      continue
    }
    if {[tcl::mathfunc::max {*}$loads] > 0} {
      lappend open_ports $port
    } else {
      lappend unread $port
    }
  }
  result [expr {![llength $open_ports]}] views_summary_ports [format \
    "%d ports that no view times: %d without a load in the netlist (%s), %d with one%s" \
    [expr {[llength $open_ports] + [llength $unread]}] [llength $unread] [listed [lsort -dictionary $unread]] \
    [llength $open_ports] [expr {[llength $open_ports] ? " ([listed [lsort -dictionary $open_ports]])" : ""}]]
  foreach kind $kinds {
    if {![dict exists $worst $kind]} {
      result 0 views_summary_$kind "no figures"
      continue
    }
    lassign [dict get $worst $kind] difference where
    result [expr {abs($difference) <= $limit}] views_summary_$kind [format \
      "worst difference %+.2f ps (%s) over %d figures of %s, limit %.0f" $difference $where \
      [dict get $totals $kind] [join $::env(COMPARE_VIEWS) {, }] $limit]
  }
  puts "views compare summary: $failures failed"
  exit [expr {$failures > 0}]
}

set mode $::env(COMPARE_MODE)
set corner $::env(CORNER)
set view ${mode}_$corner
set build_dir $::env(BUILD_DIR)
set netlist $build_dir/final.v
set figure_file $work_dir/netlist_$view.tsv
set untimed_file $work_dir/untimed_$view.tsv
set top_sdc $work_dir/top_$view.sdc
set ports_sdc $work_dir/ports_$view.sdc

proc finish {label} {
  puts "$label at $::view: $::failures failed"
  exit [expr {$::failures > 0}]
}

proc require {files label} {
  foreach file $files {
    if {![file readable $file]} {
      result 0 views_${::view}_inputs "$file is missing"
    }
  }
  if {$::failures} {
    finish $label
  }
}

# constraints as the timer holds them
# Clocks, uncertainty, case analysis and loads go to the model's top. Port delays give each
# port its clock and are replaced by zero on both sides, so that a figure is counted from the
# clock port's edge. The global derates are the block's, which the top applies to the model's
# cell by its own lines. Exceptions and the SRAM's derate name cells inside the block, which
# the model already holds.
proc read_constraints {file} {
  set found [dict create clocks {} ports {} keep {} derates {} dropped 0 unparsed {}]
  set text ""
  foreach line [read_lines $file] {
    if {[string index $line end] eq "\\"} {
      append text [string range $line 0 end-1]
      continue
    }
    append text $line
    set command [regsub -all {\s+} [string trim $text] " "]
    set text ""
    if {$command eq "" || [string index $command 0] eq "#" || [string match "current_design *" $command]} {
      continue
    }
    if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{\S+\}\]$} $command -> clock period]} {
      dict set found clocks $clock period $period
      dict lappend found keep $command
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $command -> check value clock]} {
      dict set found clocks $clock $check $value
      dict lappend found keep $command
    } elseif {[regexp {^set_propagated_clock \[get_clocks \{\S+\}\]$} $command]
              || [regexp {^set_load -pin_load \S+ \[get_ports \{\S+\}\]$} $command]
              || [regexp {^set_case_analysis \S+ \[get_ports \{\S+\}\]$} $command]} {
      dict lappend found keep $command
    } elseif {[regexp {^set_timing_derate(?: -(?:cell|net)_delay)? -(?:early|late) \S+$} $command]} {
      dict lappend found derates $command
    } elseif {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\](?: -(?:min|max))?(?: -add_delay)? \[get_ports \{(\S+)\}\]$} \
                 $command -> direction clock port]} {
      if {[dict exists $found ports $port] && [lindex [dict get $found ports $port] 1] ne $clock} {
        dict lappend found unparsed "$port has delays on two clocks"
      }
      dict set found ports $port [list $direction $clock]
    } elseif {([regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $command]
               || [regexp {^set_timing_derate .*\[get_lib_cells } $command])
              && ![string match {*get_ports*} $command]} {
      dict incr found dropped
    } else {
      dict lappend found unparsed $command
    }
  }
  return $found
}

# {port kind edge clock} {figure slack far_end}: the worst path from an input to each capturing
# clock, and to an output from each launching clock, for a rising and a falling port
proc port_figures {constraints} {
  set clocks [dict get $constraints clocks]
  set figures [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clocks $name]} {
      continue
    }
    set input [expr {[get_property $port direction] eq "input"}]
    foreach delay {max min} {
      foreach edge {rise fall} {
        if {$input} {
          set kind [expr {$delay eq "max" ? "setup" : "hold"}]
          set paths [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
        } else {
          set kind clock_to_output_$delay
          set paths [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1]
        }
        foreach path $paths {
          set slack [get_property $path slack]
          set clock [get_property $path [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
          if {$clock ne ""} {
            set clock [get_name $clock]
          }
          set far_end [get_full_name [get_property $path [expr {$input ? "endpoint" : "startpoint"}]]]
          if {![string is double -strict $slack] || ![dict exists $clocks $clock period]} {
            result 0 views_${::view}_paths "$name: slack '$slack' on clock '$clock' can't be read"
            continue
          }
          set period [dict get $clocks $clock period]
          set setup [dict get $clocks $clock setup]
          set hold [dict get $clocks $clock hold]
          set figure [switch -- $kind {
            setup - clock_to_output_max { expr {$period - $setup - $slack} }
            hold { expr {-$slack - $hold} }
            clock_to_output_min { expr {$slack + $hold} }
          }]
          set key [list $name $kind $edge $clock]
          if {![dict exists $figures $key] || $slack < [lindex [dict get $figures $key] 1]} {
            dict set figures $key [list $figure $slack $far_end]
          }
        }
      }
    }
  }
  return $figures
}

# libraries of one corner, as the views stage reads them
proc read_corner_libraries {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*]] {
      read_liberty [string map [list _SS_ _${corner}_] $lib]
    }
  }
  read_liberty $lib_dir/fakeram7_256x256.lib
}

if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  result 0 views_${view}_inputs "COMPARE_MODE must be func or shift and CORNER SS, TT or FF"
  finish "views compare"
}

# routed netlist
if {$side eq "netlist"} {
  file delete $figure_file $untimed_file $top_sdc $ports_sdc $work_dir/summary_$view.tsv
  set spef $build_dir/final.spef
  require [list $netlist $spef $::env(SDC_FILE)] "netlist figures"
  read_corner_libraries $corner
  read_verilog $netlist
  link_design vechta_eq

  # The port delays are replaced below, so the SDC is read before ::clock_tree_built is set,
  # and its budgets count from the ideal clock edge.
  read_spef $spef
  set ::SIGNOFF_MODE $mode
  set ::SDC_DRIVING_CELL 0
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  # scan_en free, as the shift views are written
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  read_spef $spef

  set written $work_dir/written_$view.sdc
  write_sdc $written
  set constraints [read_constraints $written]
  set unparsed [dict get $constraints unparsed]
  set clocks [dict get $constraints clocks]
  set complete [expr {[dict size $clocks] > 0}]
  dict for {clock values} $clocks {
    if {![dict exists $values period] || ![dict exists $values setup] || ![dict exists $values hold]} {
      set complete 0
    }
  }
  result [expr {![llength $unparsed] && $complete && [dict size [dict get $constraints ports]]}] \
    views_${view}_constraints [format "%d clocks, %d ports with delays, %d lines for the top, %d global derates, %d internal lines left out%s" \
    [dict size $clocks] [dict size [dict get $constraints ports]] [llength [dict get $constraints keep]] \
    [llength [dict get $constraints derates]] [dict get $constraints dropped] [expr {[llength $unparsed] ? "; unparsed in $written: [listed $unparsed]" : ""}]]
  if {$failures} {
    finish "netlist figures"
  }

  set port_delays {}
  dict for {port entry} [dict get $constraints ports] {
    lassign $entry direction clock
    lappend port_delays "set_${direction}_delay 0 -clock \[get_clocks \{$clock\}\] \[get_ports \{$port\}\]"
  }
  write_lines $top_sdc [dict get $constraints keep]
  write_lines $ports_sdc $port_delays
  read_sdc $ports_sdc

  set figures [port_figures $constraints]
  set lines {}
  dict for {key value} $figures {
    lappend lines [concat $key $value]
  }
  write_lines $figure_file $lines
  result [expr {[dict size $figures] > 0}] views_${view}_netlist "[dict size $figures] figures of $netlist"

  # untimed ports with the number of cell pins on their nets
  set timed [lsort -unique [lmap key [dict keys $figures] { lindex $key 0 }]]
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $clocks $name] && $name ni $timed} {
      lappend lines [list $name [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]]
    }
  }
  write_lines $untimed_file $lines
  finish "netlist figures"
}

# Liberty view
set view_lib $build_dir/views/vechta_eq_$view.lib
if {[info exists ::env(VIEW_LIB)]} {
  set view_lib $::env(VIEW_LIB)
}
require [list $view_lib $figure_file $top_sdc $ports_sdc $netlist] "views compare"

# ports of the routed netlist
set ports [dict create]
foreach line [read_lines $netlist] {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    dict set ports $name [list $direction $high $low]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
set port_bits [dict create]
dict for {name entry} $ports {
  lassign $entry direction high low
  if {$high eq ""} {
    dict set port_bits $name $direction
  } else {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set port_bits $name\[$bit\] $direction
    }
  }
}

# The file is read line by line ahead of the timer, whose reader passes by much that it does
# not know.
set patterns {
  {^/\*.*\*/$}
  {^[A-Za-z_]\w*\s*:\s*[^;]*;$}
  {^[A-Za-z_]\w*\s*\([^{}]*\)\s*\{$}
  {^[A-Za-z_]\w*\s*\(.*\)\s*;$}
  {^\}$}
  {^(values\s*\(\s*)?"[-+0-9.eE, ]*"\s*(,\s*\\|\)\s*;)$}
}
set stack {}
set unparsed {}
set library ""
set cells {}
set pins [dict create]
set arcs [dict create]
set number 0
foreach line [read_lines $view_lib] {
  incr number
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  set matched 0
  foreach pattern $patterns {
    if {[regexp $pattern $text]} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    lappend unparsed "$number: $text"
    continue
  }
  if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> group name]} {
    lappend stack [list $group $name]
    switch -- $group {
      library { set library $name }
      cell { lappend cells $name }
      pin { dict set pins $name "" }
    }
  } elseif {$text eq "\}"} {
    if {![llength $stack]} {
      lappend unparsed "$number: a brace closes nothing"
    }
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {^direction\s*:\s*(\w+)\s*;$} $text -> direction]
            && [lindex $stack end 0] eq "pin"} {
    dict set pins [lindex $stack end 1] $direction
  } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $text -> type]} {
    dict incr arcs $type
  }
}
if {[llength $stack]} {
  lappend unparsed "end of file inside [join [lmap group $stack { lindex $group 0 }] /]"
}
set missing {}
set wrong {}
dict for {name direction} $port_bits {
  if {![dict exists $pins $name]} {
    lappend missing $name
  } elseif {[dict get $pins $name] ne $direction} {
    lappend wrong "$name ([dict get $pins $name])"
  }
}
set extra [lmap name [dict keys $pins] { expr {[dict exists $port_bits $name] ? [continue] : $name} }]
set ok [expr {![llength $unparsed] && $library eq "vechta_eq_$view" && $cells eq "vechta_eq"
              && ![llength $missing] && ![llength $wrong] && ![llength $extra]}]
set detail [format "%d lines, library '%s', cells '%s', %d pins; arcs %s" $number $library $cells \
  [dict size $pins] [join [lmap {type count} $arcs { string cat "$count $type" }] {, }]]
foreach {label names} [list "unparsed" $unparsed "pins missing" $missing "direction unlike the netlist's" $wrong \
                         "pins not in the netlist" $extra] {
  if {[llength $names]} {
    append detail "; $label: [listed $names]"
  }
}
result $ok views_${view}_liberty "$view_lib: $detail"
if {!$ok} {
  finish "views compare"
}

# the model as the only cell of a top
set top_netlist $work_dir/model_top_$view.v
set declarations {}
set connections {}
dict for {name entry} $ports {
  lassign $entry direction high low
  lappend declarations "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
  lappend connections ".$name\($name\)"
}
write_lines $top_netlist [list "// written by scripts/compare_views.tcl from $netlist" \
  "module vechta_eq_top ([join [dict keys $ports] {, }]);" {*}$declarations \
  "  vechta_eq u_model ([join $connections {, }]);" endmodule]

read_liberty $view_lib
read_verilog $top_netlist
link_design vechta_eq_top

# the netlist side's constraints, and the derates of a top
# The model's clock-to-output arcs are written without derates, while its setup and hold arcs
# carry them. The top therefore gives the model's cell the block's derates on its delays and
# none on its checks, by exactly the last four lines, which the integration notes give. The
# top's own derates stand ahead of them with other values, to show that the cell keeps its own.
read_sdc $top_sdc
read_sdc $ports_sdc
set_timing_derate -early 0.90
set_timing_derate -late 1.10
set_timing_derate -cell_check -early 0.90
set_timing_derate -cell_check -late 1.10
set_timing_derate -cell_delay -early 0.95 [get_lib_cells */vechta_eq]
set_timing_derate -cell_delay -late 1.05 [get_lib_cells */vechta_eq]
set_timing_derate -cell_check -early 1.0 [get_lib_cells */vechta_eq]
set_timing_derate -cell_check -late 1.0 [get_lib_cells */vechta_eq]
set constraints [read_constraints $top_sdc]
set model [port_figures $constraints]

# comparison
set reference [dict create]
foreach line [read_lines $figure_file] {
  if {[llength $line] != 7 || [lindex $line 1] ni $kinds || ![string is double -strict [lindex $line 4]]} {
    result 0 views_${view}_netlist "unparsed line in $figure_file: $line"
    continue
  }
  dict set reference [lrange $line 0 3] [lrange $line 4 end]
}

set report $work_dir/views_compare_$view.rpt
set rows [list "# $view: figures in ps from the clock port's edge; setup, hold and clock-to-output\
  of each port on the netlist (final.v with final.spef) and the model ($view_lib)" \
  [format "%-16s %-5s %-20s %-5s %10s %10s %8s  %s" port clock figure edge netlist model difference path_end]]
set worst [dict create]
set counts [dict create]
set only_netlist {}
set only_model {}
set timed {}
foreach key [lsort -dictionary [dict keys $reference]] {
  lassign $key port kind edge clock
  lappend timed $port
  if {![dict exists $model $key]} {
    lappend only_netlist "$port $kind $edge $clock"
    continue
  }
  lassign [dict get $reference $key] figure slack far_end
  set difference [expr {[lindex [dict get $model $key] 0] - $figure}]
  lappend rows [format "%-16s %-5s %-20s %-5s %10.2f %10.2f %+8.2f  %s" $port $clock $kind $edge $figure \
    [lindex [dict get $model $key] 0] $difference $far_end]
  dict incr counts $kind
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $port $edge $clock]
  }
}
foreach key [dict keys $model] {
  if {![dict exists $reference $key]} {
    lappend only_model [join $key]
  }
}
write_lines $report $rows

set untimed {}
dict for {name direction} $port_bits {
  if {![dict exists [dict get $constraints clocks] $name] && $name ni $timed} {
    lappend untimed $name
  }
}
result [expr {![llength $only_netlist] && ![llength $only_model]}] views_${view}_ports [format \
  "%d ports timed, %d untimed in the netlist and in the model (%s)%s%s" [llength [lsort -unique $timed]] \
  [llength $untimed] [listed $untimed] \
  [expr {[llength $only_netlist] ? "; no model arc for [listed $only_netlist]" : ""}] \
  [expr {[llength $only_model] ? "; no netlist path for [listed $only_model]" : ""}]]

set summary {}
foreach kind $kinds {
  if {![dict exists $worst $kind]} {
    result 0 views_${view}_$kind "no figures compared"
    continue
  }
  lassign [dict get $worst $kind] difference port edge clock
  result [expr {abs($difference) <= $limit}] views_${view}_$kind [format \
    "%d figures, worst difference %+.2f ps at %s (%s, %s), limit %.0f" [dict get $counts $kind] $difference \
    $port $edge $clock $limit]
  lappend summary [list $kind [dict get $counts $kind] [format %.6f $difference] $port $edge $clock]
}
write_lines $work_dir/summary_$view.tsv $summary
puts "figures of every port: $report"
finish "views compare"
