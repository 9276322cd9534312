# CLOCK TREE
# The tree builder spends skew on timing unless -max_skew bounds it, and -max_sink_slew keeps the
# register pins under the typical corner's 60 ps. Its leaves aim at the libraries' own pace (about 32 ps
# at the slow corner) unless -max_slew sets another.
set tool_options(clock_tree_synthesis) [list -max_sink_slew $clock_sink_slew -max_skew $clock_max_skew \
    -no_inverters]
if {[info exists clock_leaf_slew]} {
    lappend tool_options(clock_tree_synthesis) -max_slew $clock_leaf_slew
}
