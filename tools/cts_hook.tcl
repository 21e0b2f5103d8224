# laypnr's tree builder takes its skew limit and slew aim as options of
# clock_tree_synthesis. Without a skew limit it spends skew on purpose, which
# moves port registers off the mean arrival, so none is allowed.
set cts_tool_options [list -max_slew $cts_max_slew_ns -max_skew $cts_max_skew_ns \
    -may_skew $cts_useful_skew_ns -useful_skew $cts_useful_skew_ns]
