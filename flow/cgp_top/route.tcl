# routing goes on from a global route that misses setup by no more than this (ps). The top is routed
# whatever its global route misses by, so that the first full sign-off run lists every miss.
set route_setup_limit 1000

# detailed routing passes; the top's route converges slowly in the spine, so the first pass stops after
# ten and the violations left are listed
set route_iterations 10
