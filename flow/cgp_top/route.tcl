# routing goes on from a global route that misses setup by no more than this (ps). The top is routed
# whatever its global route misses by, so that the first full sign-off run lists every miss.
set route_setup_limit 1000
