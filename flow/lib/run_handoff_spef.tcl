set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/handoff.tcl
source $flow_dir/$design/setup.tcl
source_hooks
use_partition_views

read_physical
read_db $::env(HANDOFF_ODB)

# EXTRACTION
define_process_corner -ext_model_index $::env(RCX_MODEL) $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [handoff_file _$corner.spef]
