# Global route of every net again, the clock nets first

# The route runs in a session of its own. In the hold session, after the route of every net
# and the antenna repair on it, FastRoute's maze router stopped on the clock nets of the run at
# commit a189bbd (GRT-0172 and, with diodes alone, GRT-0171, at one gcell for every seed),
# while the same route from the saved database in a new session routed all 1,872 clock nets
# and then the 84,689 others with no overflow (probe29).
source [file join [file dirname [info script]] setup.tcl]
open_stage 5_1_global_route_fill
set reports $build/reports

# Route the clock nets, then the others
# The detailed route follows this route's guides, so the clock trunks cross the middle macro
# rows straight (route_clocks_first in setup.tcl). The antenna repair ran on the route of every
# net at once in the hold session, and the detailed route's antenna repair takes what this
# route changes.
route_clocks_first -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $reports/5_1_global_route.clocks_first.rpt

# Save the globally routed, filled database; detailed routing starts from it
write_db $build/5_1_global_route.odb
