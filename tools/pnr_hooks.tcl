# PLACE AND ROUTE HOOKS
# Fixed effort, so that runs with the same inputs repeat.
set_effort normal

# STEP HOOKS
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Bound on all skew, with a reserve for routing, so that the tree builder
# spends none of it on timing.
proc clock_tree_options {skew} {
  return [list -max_skew $skew]
}

proc use_extraction_rules {file} {
  set_extraction_rules_file $file
}

proc repair_routed {hold_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}
