Run top-p3: north and south bands as placement regions
======================================================

What was run
------------

In run ``top-p2`` the placer put every cell of ``u_eject`` (2,623 cells, the eject staging FIFO and
the steering register) along the spine between slice rows 1 and 3, and the ring node in the spine
too, where the plan has them in the north and the south band. ``runs/ni_top_placed.png`` shows the
north band nearly empty. We tried inclusive regions: ``u_eject.*`` in the north band, and
``u_ring_node.*`` and ``u_reset.*`` in two regions over the south band.

What it showed
--------------

Global placement stopped at once, also with a smaller initial density penalty (1e-5)::

    [WARNING GPL-0306] GPL component has no placed instances.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

The two south regions cover the same box, which is the likely cause. The regions were taken out
again, and the committed floorplan is that of run ``top-p2``.

Next
----

One region for the south band with both groups, and one for the north band, then a check in
``scripts/check_floorplan.tcl`` that holds each group to its band. With the steering register in
the north band, the broadcast to the south slices grows from the 490 ps of run ``top-p2`` to about
650 um of wire in one cycle, against the 400 ps that the slice budget leaves the top. A wire register
stage on the eject bus is then needed in any case.
