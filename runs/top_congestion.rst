Run top-gr1: global route of the placed top (stopped)
=====================================================

``make top-congestion`` on the placed top of run top-p5 (commit ``295ef59``), 4 threads, to read
the spine's congestion for review finding R8. The router was still in its extra iterations to
remove overflow after 63 minutes::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 24/30

The run was stopped there, so no congestion map or overflow figure exists yet. That the router
needed its extra iterations at all says the top has overflow somewhere; the spine is the first
suspect, since run top-p5 placed the eject staging and the ring node along it rather than in
the north and south bands. R8 stays open until a global route of the top finishes.
