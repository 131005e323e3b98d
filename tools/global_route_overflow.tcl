# Hook after global routing: the overflow of the routes as the stage leaves
# them, after the incremental routes of its repairs. follow_edits with no
# edit routes nothing and returns the overflow of the routes in memory.
set routes [follow_edits]
global_route -end_incremental
puts [format "Global route overflow after repair: %d tracks on %d gcell edges" \
  [expr {round([dict get $routes overflow])}] [dict get $routes edges]]
