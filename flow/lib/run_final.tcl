set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/$design/setup.tcl
source_hooks
set report_dir $build_dir/reports
file mkdir $report_dir

open_stage 5_2_route

# FILL
# The filler step leaves the spare regions' partial blockages empty, which
# breaks the n-wells between the taps, so the blockages go first. Each
# threshold voltage has its own implant, so the gaps take fillers of every
# flavour.
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
set fill_cells {}
foreach vt {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fill_cells
connect_supplies

# CHECKS
if {[catch {check_placement -verbose} message]} { fail "placement: $message" }
check_grid
set violations [count_drc $report_dir/6_drc.rpt]
puts "FINAL $violations violations"
if {$violations > 0} { fail "$violations routing violations, see $report_dir/6_drc.rpt" }
report_design_area

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
