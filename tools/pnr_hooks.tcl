# CLOCK TREE
# The tree builder would otherwise spend skew on data paths, so a bound keeps the unscheduled sinks
# balanced. Its nets stay under 50 um: upper nets of 162 and 262 um, balanced on their placement estimate,
# routed 15 to 35 ps slower and moved a bank's sinks by 20 ps (runs record, clock arrivals by stage of
# release 2.0).
set ::tool_settings [dict create \
  clock_tree {-max_skew 40 -distance_between_buffers 50} \
]
