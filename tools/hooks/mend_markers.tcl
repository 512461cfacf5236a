# the router's own pass that mends markers where they lie; sets the count left
set violations [finish_route]
