# ===========================================================================
# cts.tcl      laypnr hook, options of the clock tree builder
# ===========================================================================

# Unbounded, the tree builder spends up to 0.6 ns of skew on setup slack,
# which hold repair then pays for.
lappend cts_options -max_skew $cts_max_skew
