set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set mode $::env(SIGNOFF_MODE)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/handoff.tcl
source $flow_dir/$design/setup.tcl
source_hooks
use_partition_views

# All three corners are loaded, so that the port budgets' reference pin is
# the register nearest the mean clock arrival at every corner.
read_physical
read_timing_corners {SS TT FF}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
foreach corner {SS TT FF} { read_spef -corner $corner [handoff_file _$corner.spef] }
read_sdc_strict $::env(SDC)

# WRITE
set sdc_file [handoff_file _$mode.sdc]
write_sdc $sdc_file

# The driving cell is named without its library, which is the slow one
# here, so that a session at any corner finds it.
set in [open $sdc_file]
set text [read $in]
close $in
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]

# The spare cells and their tie nets are held, so that optimization at the
# chip level neither removes the unloaded spares nor buffers a tie.
set spares [llength [get_cells -quiet spare_*]]
if {$spares > 0} {
  append text "\n# SPARE CELLS\nset_dont_touch \[get_cells spare_*\]\nset_dont_touch \[get_nets spare_*_low\]\n"
}
set out [open $sdc_file w]
puts -nonewline $out $text
close $out
puts "HANDOFF $mode: [llength [all_clocks]] clocks, $count driving cells, $spares spare cells held"
