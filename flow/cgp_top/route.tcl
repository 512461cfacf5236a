# routing goes on from a global route that misses setup by no more than this (ps)
set route_setup_limit 25

# detailed routing passes
set route_iterations 64
