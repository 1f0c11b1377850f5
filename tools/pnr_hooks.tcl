# laypnr's own commands at the flow's steps

namespace eval hook {}

# Estimates that foretell extraction, and steps that aim at sign-off
proc hook::after_constraints {} {
  set_extraction_rules_file $::kit_dir/rcx_patterns.rules
  set_opt_config -keep_port_buffers 1
}

# The top's nets run over the hardened tiles and into their pins. The
# router's repair otherwise buffers them against switching neighbours, a
# noise limit that neither the specification nor sign-off sets.
proc hook::among_blocks {} {
  set_signoff_parts -noise_cures 0
}

proc hook::after_placement {folder} {
  report_failing_paths -format tsv -slack_max 0 -file $folder/failing_paths.tsv
}

# The tree builder spends skew on timing unless a bound is given.
proc hook::clock_tree_options {skew} {
  return [list -max_skew $skew]
}

# Repair on extracted parasitics, then the router's own clean-up of markers
proc hook::after_detailed_route {rules hold_margin {setup_margin 0}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
  set left [finish_route]
  puts "route: $left markers left after finish_route"
  set faults [check_wiring]
  puts "route: $faults wiring faults"
}
