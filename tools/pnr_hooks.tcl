# CLOCK TREE LIMITS
# Without a bound the tree builder trades skew for slack on its own, which
# the port budgets of both levels do not allow for.
proc clock_tree_limits {max_skew} {
    return [list -max_skew $max_skew]
}
