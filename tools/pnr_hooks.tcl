# laypnr's own commands at the flow's steps

namespace eval hook {}

# Estimates that foretell extraction, and steps that aim at sign-off
proc hook::after_constraints {} {
  set_extraction_rules_file $::kit_dir/rcx_patterns.rules
  set_opt_config -keep_port_buffers 1
  coupled_timing
}

# Timing with the router's coupling model at every layout step: late and
# early edges move by what switching neighbours do to them (each net's share
# of wire and the neighbours whose timing windows meet it), and nothing else
# of the aim at sign-off is on (no fitted terms, no port growth, no layout
# parts, no cures), so that repair closes the coupled slack and otherwise
# works as before. The crosstalk check times with the same model.
proc hook::coupled_timing {} {
  set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -coupling 2
  set_signoff_parts -layout 0 -follow_tree 0 -port_growth 0 -even_trees 0 -narrow_misses 0 \
    -block_copies 0 -clock_power 0 -tight_blocks 0 -timecheck_fences 0 -noise_cures 0 \
    -fitted_terms 0 -crosstalk_terms 1
}

# Views and reports for sign-off time without the coupling model.
proc hook::plain_timing {} {
  set_signoff_aim -off
}

# The top's nets run over the hardened tiles and into their pins. The
# router's cures give such nets sharper edges against switching neighbours
# whatever their timing; at the top of release 1.0 they took 16,678 buffers
# on 13,710 nets. The flow times with the coupling model instead
# (coupled_timing), so that repair closes what neighbours do to timing, and
# the cures stay off at both levels.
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
# With effort "closing", a round is kept for any gain, and a narrow miss at
# the end may move the clocks of late registers and shorten late nets that go
# round.
proc hook::after_detailed_route {rules hold_margin {setup_margin 0} {effort normal}} {
  set more [expr {$effort eq "closing" ? "-all_gains" : ""}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] {*}$more
  finish_wiring
}

# The router's own clean-up of markers after a detailed route, and a trace of
# the wiring
proc hook::finish_wiring {} {
  set left [finish_route]
  puts "route: $left markers left after finish_route"
  set faults [check_wiring]
  puts "route: $faults wiring faults"
}

# Crosstalk check (scripts/crosstalk.tcl)
# Extraction that keeps every coupling by pairs of nets (none is grounded
# for its size), for the timer, and for a SPEF file.
proc hook::coupled_extraction {rules} {
  extract_parasitics -ext_model_file $rules -for_timing -pairs -exact -coupling_threshold 0.0001
}

proc hook::coupled_spef {rules spef} {
  extract_parasitics -ext_model_file $rules -pairs -exact -coupling_threshold 0.0001
  write_spef $spef
}

# The router's coupling model with its crosstalk terms on (1) or off (0),
# with every other term of its aim at sign-off off in both: no fitted terms,
# no port growth, no virtual clocks that follow the tree, no stacked inputs,
# factors of 1. Late and early edges move by each net's share of wire and
# by the neighbours whose timing windows meet it (set_signoff_aim -coupling 2).
proc hook::crosstalk_timing {on} {
  set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 2
  set_signoff_parts -follow_tree 0 -port_growth 0 -fitted_terms 0 -crosstalk_terms $on
}

# Couplings of one net by aggressor, or the sums over the design for an
# empty name, appended to a file
proc hook::report_couplings {name file} {
  if {$name eq ""} {
    report_net_couplings -digits 4 >> $file
  } else {
    report_net_couplings -digits 4 [get_nets $name] >> $file
  }
}
