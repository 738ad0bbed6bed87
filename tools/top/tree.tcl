source tools/pnr_tree.tcl

# The top's tree is built as early as it can be, and delay ahead of its root then brings it level with the engine
# registers, so no tree may wait on another.
lappend tree_options -no_tree_balance
