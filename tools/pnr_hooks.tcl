# CLOCK TREE LIMITS
# Without a bound the tree builder trades skew for slack on its own, which
# the port budgets of both levels do not allow for.
proc clock_tree_limits {max_skew} {
    return [list -max_skew $max_skew]
}

# REPAIR ON THE ROUTED DATABASE
# Setup, hold, slew and capacitance are repaired on extracted wires, each
# round routed and extracted again, and a round that makes things worse is
# undone.
proc repair_routed {rules setup_margin hold_margin design_args} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -setup_margin $setup_margin -hold_margin $hold_margin -design_args $design_args
}
