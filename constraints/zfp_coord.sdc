# MODE
# SIGNOFF_MODE selects func or shift. SDC_SCAN_FREE=1 leaves scan_en free in
# func so that the layout also repairs hold on the shift paths, and
# SDC_NO_DRIVER=1 drops the input drivers for writing timing views.
foreach {name default} {SIGNOFF_MODE func SDC_SCAN_FREE 0 SDC_NO_DRIVER 0} {
    if {![info exists $name]} {
        set $name [expr {[info exists ::env($name)] ? $::env($name) : $default}]
    }
}
if {$SIGNOFF_MODE ni {func shift}} {
    error "unknown SIGNOFF_MODE '$SIGNOFF_MODE'"
}

# CLOCKS
if {$SIGNOFF_MODE eq "func"} {
    set clk_period  1017.25
    set ring_period 10000.0
} else {
    set clk_period  10000.0
    set ring_period 10000.0
}
create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64}]

# TEST CONTROLS
if {$SIGNOFF_MODE eq "shift"} {
    # Shift mode: chains shift and every clock gate is open
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$SDC_SCAN_FREE} {
    # Functional mode: gate overrides and reset bypasses are off
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Functional mode: scan muxes, gate overrides and reset bypasses are off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
if {!$SDC_NO_DRIVER} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# A path between two partitions gets 35% of its clock period inside the
# launching partition, 30% in the top's wiring and 35% inside the capturing
# partition. Each partition input and output therefore leaves 65% of the
# period outside, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside 0.65
set clk_ref  [at_mean_arrival clk]
set ring_ref [at_mean_arrival ring_clk]

# clk interfaces
set clk_inputs  [get_ports {ps_* ob_* od_ready cb_layers[*] scan_in[0]}]
set clk_outputs [get_ports {stp_* er_* od_valid od_last od_data[*] cb_release[*] scan_out[0]}]
set_input_delay  {*}$clk_ref -max [expr {$outside * $clk_period}] $clk_inputs
set_input_delay  {*}$clk_ref -min 0 $clk_inputs
set_output_delay {*}$clk_ref -max [expr {$outside * $clk_period}] $clk_outputs
set_output_delay {*}$clk_ref -min 0 $clk_outputs

# scan_en is static in every signed-off mode, so when it is left free it gets
# the whole period for its buffer tree
if {$SIGNOFF_MODE eq "func" && $SDC_SCAN_FREE} {
    set_input_delay {*}$clk_ref 0 [get_ports scan_en]
}

# ring_clk interfaces
set ring_inputs  [get_ports {ring_si ring_en ring_upd scan_in[1]}]
set ring_outputs [get_ports {ring_so scan_out[1]}]
set_input_delay  {*}$ring_ref -max [expr {$outside * $ring_period}] $ring_inputs
set_input_delay  {*}$ring_ref -min 0 $ring_inputs
set_output_delay {*}$ring_ref -max [expr {$outside * $ring_period}] $ring_outputs
set_output_delay {*}$ring_ref -min 0 $ring_outputs

# Budgets from flat timing (specification "Timing budgets"): every bus that
# flat timing reached gets its own share, which replaces the planned split
# above; the rest keep the plan. The file is generated, see its header.
set budgets [file join [file dirname [file normalize [info script]]] zfp_coord_budgets.sdc]
if {![file exists $budgets]} {
    error "no port budgets at $budgets"
}
source $budgets

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n reach only the reset synchronizers (and, in test mode,
# the bypass behind them). They are bounded to the capturing partition's 35%
# share of a clk period instead of a clocked budget, and hold is not checked.
set reset_bound [expr {0.35 * $clk_period}]
# The resets' input delay names the clock alone: with the mean arrival's
# reference pin, the tree's latency would be counted into the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $reset_bound
# Removal and hold from the resets
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a two-flop synchronizer
# or a held word qualified by one. Each crossing path is bounded to one period
# of the faster clock, so a held word has settled before its qualifier leaves
# the synchronizer, and hold is not checked across.
set crossing_bound [expr {min($clk_period, $ring_period)}]
# clk to ring_clk
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
