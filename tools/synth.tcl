# SETTINGS
set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set sdc     $::env(SYNTH_SDC)
set files   $::env(SYNTH_FILES)
set boxes   $::env(SYNTH_BLACKBOXES)
set libs    $::env(SYNTH_LIBS)
set lefs    $::env(SYNTH_LEFS)
set barred  $::env(SYNTH_DONT_USE)
set keep    $::env(SYNTH_KEEP_MODULES)
set threads $::env(SYNTH_THREADS)
file mkdir $out

set_thread_count $threads

# LIBRARIES
# The first library sets the units. Flops other than RVT are in the barred list.
read_liberty -dont_use $barred $libs
read_lef $lefs

# REGISTERS
# Registers keep their names, polarity and constant or equal twins, so that
# the netlist pairs one to one with the RTL in equivalence and sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set_reset_inputs {rst_n ring_rst_n}
if {[llength $keep]} {
    set_keep_hierarchy $keep
}
set rtl_options [list -top $top]
foreach box $boxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options $files
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# ports are timed against ideal clocks rather than an estimated tree.
set_clock_latency 0 [all_clocks]

# Synthesis aims tighter than the SDC on clk, because placement adds the scan
# flops' clock-to-output and setup and wire delay that the estimate misses,
# about 100 ps at SS on the first placements.
set_clock_uncertainty -setup [expr {30 + $::env(SYNTH_SETUP_MARGIN)}] [get_clocks clk]

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_worst_slack -max -digits 1 > $out/slack.txt
report_worst_slack -min -digits 1 >> $out/slack.txt
report_checks -path_delay max -group_path_count 3 -digits 1 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt

write_netlist $out/$top.v
