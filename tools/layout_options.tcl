# Tree options of laypnr's own

# Bound the skew, since the tree builder otherwise spends it on timing and spread the clk registers by 0.5 ns
# or more. Keep each tree from ending later to spare hold buffers, which would undo the balance between taps.
set ::clock_tree_tool_options {-max_skew 0.2 -no_tree_balance}
