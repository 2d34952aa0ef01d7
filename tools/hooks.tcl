# ------------------------------------------------------------------
# hooks.tcl : laypnr options beyond OpenROAD's for the flow
# ------------------------------------------------------------------

# The tree builder spends skew on timing unless -max_skew bounds it.
proc tool_options {command} {
    switch -- $command {
        clock_tree_synthesis { return [list -max_skew $::CTS_MAX_SKEW] }
        default              { return {} }
    }
}
