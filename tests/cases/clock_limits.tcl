# Limits that no tree of this floorplan meets: the clock report must fail on them.
set max_insertion 2.0
set max_skew 0.2
