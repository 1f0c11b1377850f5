# laypnr's own commands at the flow's steps

namespace eval hook {}

# Estimates that foretell extraction, and steps that aim at sign-off
proc hook::after_constraints {} {
  set_extraction_rules_file $::kit_dir/rcx_patterns.rules
  set_opt_config -keep_port_buffers 1
}

proc hook::after_placement {folder} {
  report_failing_paths -format tsv -slack_max 0 -file $folder/failing_paths.tsv
}
