# Writes Verilog models of the library's cells for zero-delay simulation of a netlist, and a
# table of their pins with directions. Combinational outputs follow each pin's Liberty
# function. Scan flops, latches and clock gates follow the cell's ff, latch or clock-gating
# statement, written out below by cell family. A cell that fits neither gets no model, so a
# netlist that uses it does not elaborate.
# A clock gate with an unknown enable stays shut. A simulator takes a 0 to X clock change as
# an edge, so a gate that scan_en fails to open would otherwise still shift its flops.
#   MODEL_DIR: output folder (cells.v, cell_pins.tsv)

source [file join [file dirname [info script]] .. .. flow libraries.tcl]

set out_dir $::env(MODEL_DIR)
file mkdir $out_dir
set models [open $out_dir/cells.v w]
set pins [open $out_dir/cell_pins.tsv w]

# sequential families: inputs, outputs, body
set sequential {
  SDFH {{CLK D SE SI} {QN} {
  reg iqn;
  always @(posedge CLK) iqn <= !(SE ? SI : D);
  assign QN = iqn;}}
  SDFL {{CLK D SE SI} {QN} {
  reg iqn;
  always @(negedge CLK) iqn <= !(SE ? SI : D);
  assign QN = iqn;}}
  DLL {{CLK D} {Q} {
  reg iq;
  always @* if (!CLK) iq = D;
  assign Q = iq;}}
  DHL {{CLK D} {Q} {
  reg iq;
  always @* if (CLK) iq = D;
  assign Q = iq;}}
  ICG {{CLK ENA SE} {GCLK} {
  reg iq;
  always @* if (!CLK) iq = ENA | SE;
  assign GCLK = CLK & (iq === 1'b1);}}
}

proc verilog_expression {function inputs} {
  if {![regexp {^[A-Za-z0-9_!*+() ]+$} $function]} {
    return ""
  }
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
    if {$name ni $inputs} {
      return ""
    }
  }
  set expression [string map {* & + | ! ~} $function]
  return [regsub -all {\m([01])\M} $expression {1'b\1}]
}

proc header {name inputs outputs} {
  set ports [concat [lmap pin $inputs {string cat "input " $pin}] [lmap pin $outputs {string cat "output " $pin}]]
  return "module $name ([join $ports {, }]);"
}

set written 0
foreach cell [lsort [get_lib_cells */*]] {
  set name [get_name $cell]
  set inputs {}
  set outputs {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction in {input output}} {
      lappend ${direction}s [get_name $pin]
      puts $pins "$name\t[get_name $pin]\t$direction"
    }
  }

  set family [regsub {x[0-9].*$} $name {}]
  if {[dict exists $sequential $family]} {
    lassign [dict get $sequential $family] family_inputs family_outputs body
    if {[lsort $inputs] eq [lsort $family_inputs] && [lsort $outputs] eq [lsort $family_outputs]} {
      puts $models "[header $name $family_inputs $family_outputs]$body\nendmodule\n"
      incr written
    }
    continue
  }

  set assigns {}
  foreach output $outputs {
    set expression [verilog_expression [get_property [get_lib_pins $name/$output] function] $inputs]
    if {$expression eq ""} {
      set assigns {}
      break
    }
    lappend assigns "  assign $output = $expression;"
  }
  if {[llength $assigns]} {
    puts $models "[header $name $inputs $outputs]\n[join $assigns \n]\nendmodule\n"
    incr written
  }
}
close $models
close $pins
puts "cell models: $written in $out_dir/cells.v"
