# CLOCK TREE
# The tree builder would otherwise spend skew on data paths, so a bound keeps the unscheduled sinks
# balanced. Latencies set on clock pins before the tree are built as offsets of those pins.
set ::tool_settings [dict create \
  clock_tree {-max_skew 40 -latency_as_skew} \
]
