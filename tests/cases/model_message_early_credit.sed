s/^    !blockInReset \& !routerInReset \& ejReturned\[v\] < EJ_DEPTH$/    !blockInReset \& ejReturned[v] < EJ_DEPTH/
