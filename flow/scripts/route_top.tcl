# The top's detailed route: the shared route stage with an iteration cap.
# The first routed top (run top-r2) had 166 violations after its fourth
# iteration, 43 after its 30th and 29 at its end; its first 30 iterations
# took 80 minutes and the rest 60. The second pass (run top-r4) was at 806
# after 22 iterations, about 4 minutes each by then. The cap bounds the
# stage at about two hours either way, and what is left stands in the
# routing report and the sign-off run. The partition keeps the router's own
# limit.
set route_end_iter $::env(ROUTE_END_ITER)
rename detailed_route detailed_route_uncapped
proc detailed_route {args} {
  detailed_route_uncapped -droute_end_iter $::route_end_iter {*}$args
}
puts "detailed route: at most $route_end_iter iterations"
source [file join [file dirname [info script]] route.tcl]
