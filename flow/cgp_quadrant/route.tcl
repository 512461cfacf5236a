# routing goes on from a global route that misses setup by no more than this (ps); repair on the detailed
# routes and the ECO stage have taken misses of 18 to 27 ps to positive slack
set route_setup_limit 40

# detailed routing passes
set route_iterations 64
