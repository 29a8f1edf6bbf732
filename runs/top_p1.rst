Run top-p1: first floorplan and placement of the top
====================================================

What was run
------------

``make top-place`` with the slice as a hard macro: its abstract LEF and one Liberty model a corner,
each written by ``flow/scripts/views.tcl`` from the placed slice in its own session and from the
SDC without port drivers. The slice views rest on a slice without a clock tree (ideal clocks), so
every top figure here is an estimate.

Top synthesis (``build/flow/ni_top/synth_counts.txt``): 12,077 cells of the top's own, of which
3,911 flops, 22 clock gates and 1,984 buffers and inverters; 5,249 LVT and 6,828 RVT.

The outline is 340.42 x 671.76 um (``slice_outline.rst``): slices in two columns of four, a 12.1 um
spine, 10.8 um channels between slice rows, a 16.2 um north band, a 7.6 um south band and 3.2 um
strips for the core port buffers.

What failed and what was changed
--------------------------------

* The grid stopped with ``[ERROR PDN-0179] Unable to repair all channels``, listing the spine, the
  channels and the bands on M6. The top's own M6 straps, cut into short pieces by the slices, could
  not be tied to M8. The top now has M1 and M2 rails, M5 straps and M8 and M9 straps over the whole
  block, with via stacks from M5 to M8 and from the slices' M6 pins to M9. Both nets then read
  ``All shapes on net VDD are connected``. This departs from the plan's "top's own M5 and M6 straps",
  and the top's drop must show whether M5 alone is enough.
* Global placement diverged (``[ERROR GPL-0305] RePlAce diverged``) at 2,800 iterations with
  overflow stuck above 0.5, with routability mode and the default 512 x 512 bins over a 3,228 um2
  spread of cells in narrow channels. With 128 x 128 bins, a target density of 0.5 and no
  routability mode, it converged in 354 iterations (30 s).
* The stitch hung: its rule that a chain must not end on a synchronizer's first stage swapped the
  last two flops for ever when both were first stages, as in the ring chain. It now moves the last
  flop that is not a first stage to the end, and stops with an error if there is none.
* Timing before repair showed the scan enable unbuffered (3,920 loads) and a cross-clock path from
  the scan enable into the ring node's clock gate, because the place stage had given the freed
  ``scan_en`` a clocked input delay. It is now freed without one, so that repair buffers it and no
  path starts there.
* ``repair_timing`` stopped with ``[CRITICAL RSZ-2008] buffering pin wire5070/Y: wire step options
  empty`` on the same database. It did not recur once the scan enable was freed without an input
  delay (run ``top-p2``).
