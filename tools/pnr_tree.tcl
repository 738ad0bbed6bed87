# The tree is held to a skew bound, or it spends skew on timing.
lappend tree_options -max_skew $clock_skew_aim

# Clock gates count as leaves of the tree, so that their clock comes no earlier than that of the registers that
# drive their enables. A gate built high in the tree loses that difference on every enable path. The spare
# clusters' gates, whose enable changes only with the reset, are balanced through like buffers, at their smallest
# size under dont_touch.
set clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend clock_gates [$inst getName]
    }
}
set_cts_config -leaf_gates [get_cells $clock_gates]
