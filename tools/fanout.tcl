# FANOUT
# The layout tool walks a fanout with a command of its own, and stops at
# register clock pins and at pins with timing checks.
proc fanout_endpoints {pins} {
  return [get_fanout -from $pins -endpoints_only]
}
