set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# The speed grade: the period of clk in ps, 1250 for 800 MHz or 1111 for 900 MHz
# (specification, section "Speed grades"). Each sign-off configuration's modes set it, and the
# layout is built with the 900 MHz value. It has no default, so that no reader of this file
# times a grade that nobody chose.
if {[info exists ::CLK_PERIOD]} {
    set grade_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set grade_period $::env(CLK_PERIOD)
} else {
    error "CLK_PERIOD (the period of clk in ps, 1250 or 1111) is not set"
}
if {![string is double -strict $grade_period] || $grade_period < 1000 || $grade_period > 1250} {
    error "CLK_PERIOD must be a period in ps from 1000 to 1250, not '$grade_period'"
}

switch -- $mode {
    func {
        set clk_period $grade_period
        set pclk_period 10000
        set scan_hold 0
    }
    shift {
        set clk_period 10000
        set pclk_period 10000
        set scan_hold 1
    }
    default { error "SIGNOFF_MODE must be func or shift, not '$mode'" }
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its own delays carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# scan enable is static within a mode: low in functional operation, high while shifting
# The layout's stages set SCAN_EN_FREE and leave it free instead, because a net held by case
# analysis gets no slew repair, and so that both shift and capture paths are timed.
set scan_en_free 0
if {[info exists ::SCAN_EN_FREE]} {
    set scan_en_free $::SCAN_EN_FREE
} elseif {[info exists ::env(SCAN_EN_FREE)]} {
    set scan_en_free $::env(SCAN_EN_FREE)
}
if {!$scan_en_free} {
    set_case_analysis $scan_hold [get_ports scan_en]
}

# drive and load
# Timing views are written with SDC_DRIVING_CELL = 0, because the model generator counts the
# driving cell of the clock ports into every arc.
set driving_cell 1
if {[info exists ::env(SDC_DRIVING_CELL)]} { set driving_cell $::env(SDC_DRIVING_CELL) }
if {[info exists ::SDC_DRIVING_CELL]} { set driving_cell $::SDC_DRIVING_CELL }
if {$driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

if {$mode eq "func"} {
    set cascade_budget 810
    set reset_budget 600
    set apb_budget 4500
} else {
    set cascade_budget [expr {0.4 * $clk_period}]
    set reset_budget [expr {0.4 * $clk_period}]
    set apb_budget [expr {0.4 * $pclk_period}]
}
set scan_budget [expr {0.4 * $clk_period}]

# clk: cascade buses
set cascade_in [get_ports {west_smp* west_res*}]
set cascade_out [get_ports {east_smp* east_res*}]
set_input_delay {*}$core_side -max $cascade_budget $cascade_in
set_input_delay {*}$core_side -min 0 $cascade_in
set_output_delay {*}$core_side -max $cascade_budget $cascade_out
set_output_delay {*}$core_side -min 0 $cascade_out

# clk: core reset
set_input_delay {*}$core_side -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_side -min 0 [get_ports rst_n]

# clk: scan
set scan_ports_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_side -max $scan_budget $scan_ports_in
set_input_delay {*}$core_side -min 0 $scan_ports_in
set_output_delay {*}$core_side -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]
# Left free, scan_en's clk-referenced delay would also be timed to the SE pins of the pclk scan
# flops, at a clk period that does not divide 10 ns (nine periods of 1111 ps make 9,999 ps) in
# a 1 ps window and about -1 ns on every pin. In the functional mode those pins are timed
# against pclk instead, from a pclk-referenced delay of the same 40%.
if {$scan_en_free && $mode eq "func"} {
    set_input_delay {*}$apb_side -max [expr {0.4 * $pclk_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_side -min 0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
    set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# pclk: APB
set apb_in [get_ports {presetn psel penable pwrite paddr* pwdata*}]
set apb_out [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_side -max $apb_budget $apb_in
set_input_delay {*}$apb_side -min 0 $apb_in
set_output_delay {*}$apb_side -max $apb_budget $apb_out
set_output_delay {*}$apb_side -min 0 $apb_out

# clock-domain crossings
# Every path between clk and pclk ends at a synchronizer's first stage, starts at a word that
# the other side holds still while it is sampled, or is a scan hop (below). Each gets a bound of one core period of the
# grade without clock latency, in both modes, so the wire stays short whatever the trees do, and no hold check, since the
# clocks have no phase relation.
set pclk_first_stages [get_pins -hierarchical u_apb*meta_q*/D]
set apb_names [lmap pin $pclk_first_stages { get_full_name $pin }]
set clk_first_stages {}
foreach pin [get_pins -hierarchical *meta_q*/D] {
    if {[get_full_name $pin] ni $apb_names} { lappend clk_first_stages $pin }
}
set apb_held [get_cells -hierarchical {u_apb*apb_addr* u_apb*apb_wdata* u_apb*apb_write*}]
set core_held [get_cells -hierarchical {u_regs*core_rdata* u_regs*core_err*}]

# request into the core synchronizer
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks pclk] -to $clk_first_stages
# request: asynchronous, no hold relation
set_false_path -hold -from [get_clocks pclk] -to $clk_first_stages

# acknowledge and interrupt into the APB synchronizers
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to $pclk_first_stages
# acknowledge and interrupt: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk] -to $pclk_first_stages

# held address, write data and write flag, read by the core after the synchronized request
set_max_delay $grade_period -ignore_clock_latency -from $apb_held -to [get_clocks clk]
# held command: asynchronous, no hold relation
set_false_path -hold -from $apb_held -to [get_clocks clk]

# held read data and error flag, read by the APB side after the synchronized acknowledge
set_max_delay $grade_period -ignore_clock_latency -from $core_held -to [get_clocks pclk]
# held answer: asynchronous, no hold relation
set_false_path -hold -from $core_held -to [get_clocks pclk]

# scan hops between the clocks
# A lockup latch passes a chain from one clock to the other, and its hop carries data only while
# shifting, where both clocks run in phase at 10 ns and the shift mode times it. In the
# functional mode the clocks are asynchronous and SE is low, so the hop gets the crossings'
# bound and no hold check. Timed against clk as a plain path, its hold relation depends on the
# grade: a pclk falling edge meets a clk rising edge at 800 MHz (-133 ps on the lockup into
# clk), and no edge comes within 556 ps at 900 MHz.
if {$mode eq "func"} {
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        set_max_delay $grade_period -ignore_clock_latency -from $lockups
        set_false_path -hold -from $lockups
    }
}
