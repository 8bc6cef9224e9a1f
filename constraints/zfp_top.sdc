# MODE
# SIGNOFF_MODE selects func or shift. SDC_SCAN_FREE=1 leaves scan_en free in
# func so that the layout also repairs hold on the shift paths, and
# SDC_NO_DRIVER=1 drops the input drivers. FLAT_REFERENCE=1 is set by the
# project's flat timing, which reads this file across both levels.
foreach {name default} {SIGNOFF_MODE func SDC_SCAN_FREE 0 SDC_NO_DRIVER 0 FLAT_REFERENCE 0} {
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
# The partitions' SRAMs have a typical view only, so they get twice the
# derate. They are loaded only where the partitions are read flat, since
# their timing views already hold the macros.
set typical_only [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram7_128x64}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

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
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
if {$FLAT_REFERENCE} {
    # Read flat across both levels by the project's flat timing, whose
    # procedure takes the reference among the top's own flops, as this
    # level's own timing and sign-off do.
    set clk_ref  [flat_port_reference clk]
    set ring_ref [flat_port_reference ring_clk]
} else {
    set clk_ref  [at_mean_arrival clk]
    set ring_ref [at_mean_arrival ring_clk]
}

# Channel input and weight output streams
set stream_inputs  [get_ports {ch_valid ch_last ch_data[*] wt_ready}]
set stream_outputs [get_ports {ch_ready wt_valid wt_last wt_data[*]}]
set_input_delay  {*}$clk_ref -min 0 $stream_inputs
set_output_delay {*}$clk_ref -max 410 $stream_outputs

# The neighbours' clock (design review S2, specification "Timing budgets").
# The estimator and the applier clock their interface flops up to 590 ps
# after the edge at the clk pin at SS, and at the same fraction of our own
# tree's latency at the faster corners: 323 ps at FF in run R06. The top's
# own flops had a mean arrival of 404 ps at SS and 213 ps at FF there, so the
# neighbours' edge leads ours by 186 ps at SS and 110 ps at FF (about 135 ps
# at TT, from the tree's TT/SS ratio of 0.72). Each corner's lead below adds
# 10 ps.
set neighbor_lead [dict create SS 196 TT 145 FF 120]
# The corner of a sign-off, flat or report session; none in the layout
# flow's sessions, which load SS and FF together.
set lead_corner ""
if {[info exists SIGNOFF_CORNER]} {
    set lead_corner $SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set lead_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(CORNER)]} {
    set lead_corner $::env(CORNER)
}
if {$lead_corner ne "" && ![dict exists $neighbor_lead $lead_corner]} {
    error "no neighbour clock figure for corner '$lead_corner'"
}
# Inputs: the specification's 460 ps outside count from the neighbours'
# edge. Setup binds at SS, so the flow's sessions take the SS lead.
set input_lead [dict get $neighbor_lead [expr {$lead_corner eq "" ? "SS" : $lead_corner}]]
set_input_delay {*}$clk_ref -max [expr {460 + $input_lead}] $stream_inputs
# Outputs: no change before the neighbours' edge. Hold binds at FF, so the
# flow's sessions take the FF lead; the delay cells that its hold repair
# adds are about 2.7 times slower at SS, which covers SS.
set output_lead [dict get $neighbor_lead [expr {$lead_corner eq "" ? "FF" : $lead_corner}]]
set_output_delay {*}$clk_ref -min [expr {-$output_lead}] $stream_outputs

# Register ring
set ring_inputs  [get_ports {ring_si ring_en ring_upd}]
set ring_outputs [get_ports ring_so]
set_input_delay  {*}$ring_ref -max 5000 $ring_inputs
set_input_delay  {*}$ring_ref -min 0 $ring_inputs
set_output_delay {*}$ring_ref -max 5000 $ring_outputs
set_output_delay {*}$ring_ref -min 0 $ring_outputs

# Scan chains, half the period of each chain's clock as for the ring
set_input_delay  {*}$clk_ref  -max [expr {0.5 * $clk_period}] [get_ports {scan_in[0]}]
set_input_delay  {*}$clk_ref  -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$clk_ref  -max [expr {0.5 * $clk_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$clk_ref  -min 0 [get_ports {scan_out[0]}]
set_input_delay  {*}$ring_ref -max [expr {0.5 * $ring_period}] [get_ports {scan_in[1]}]
set_input_delay  {*}$ring_ref -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_ref -max [expr {0.5 * $ring_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$ring_ref -min 0 [get_ports {scan_out[1]}]

# scan_en is static in every signed-off mode, so when it is left free it gets
# the whole period for its buffer tree
if {$SIGNOFF_MODE eq "func" && $SDC_SCAN_FREE} {
    set_input_delay {*}$clk_ref 0 [get_ports scan_en]
}

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n reach only the reset synchronizers of every level (and,
# in test mode, the bypass behind them). They are bounded to one clk period
# from the pin instead of a clocked budget, and hold is not checked.
set reset_bound $clk_period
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
