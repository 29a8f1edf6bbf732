Run slice-p2: hard keep-outs over the rows' end caps
====================================================

What was run
------------

The same flow as run ``slice-p1``, with the keep-outs made hard placement blockages 5 um deep in
front of each macro's pin edge, first created before the taps and then after them.

What it showed
--------------

Both versions stopped in the last legalization of the place stage::

    [WARNING DPL-0004] Placed in rows check failed (614).
     PHY_EDGE_ROW_100_1_Right_2131
    [ERROR DPL-0033] detailed placement checks failed.

The 614 cells are the end caps of the rows that stop at the macros' halos, one for each row along
the five pin edges. They stand inside the 5 um strip, and the legalizer's check counts a cell under
a hard blockage as out of its row.

Fix
---

The strip in front of a pin edge is now three parts: the 1.08 um halo, which has no rows, the
0.108 um end cap, and a hard blockage over the remaining 3.81 um. No logic can stand in any of them.
``scripts/check_floorplan.tcl`` checks that a blockage reaches 5 um from the pin edge and that no
logic cell stands in the strip.
