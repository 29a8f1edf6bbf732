Runs slice-r1 and top-r1: the first full pass
=============================================

Both levels went from the placed trial netlist through the clock tree, global and detailed
routing, fill and GDS in one pass each, at 8 threads for the slice and 6 for the top. The top
was built on the slice's views written after the slice's clock tree (``SLICE_VIEW_STAGE=cts``),
so that it could start before the slice was routed. Sign-off reads the routed slice's views.

Clock tree and hold
-------------------

The first clock-tree runs stopped in hold repair (``RSZ-0060``, over 11,000 buffers). Two causes
showed in the reports, and both are fixed in the flow:

- The tree builder gave the SRAM clock pins a tree of their own. They now leave the net before
  the tree is built and join the net that feeds the nearest register leaf buffer, one stage
  ahead of the flops, since the macro inputs need 50 ps of hold. Worst hold at an SRAM input
  went from -423.6 ps to within the repair margin.
- Scan chains had been stitched by location before the tree, so neighbours sat on different
  leaves and gated subtrees, with up to 50 ps of skew at FF. Chains are now put in order by
  clock leaf after the tree. Hold repair after the tree in the slice then needed 2,593 buffers
  (run slice-r1), 926 more after global route.

ABC's buffer trees took the slice's reset to every clock-gate enable through seven stages of
long wire (-244.5 ps). The flow removes synthesis buffers before placement and repair builds
the trees by location with a fanout limit of 24.

Clock-gate enables
------------------

After the tree the worst slice paths end at clock-gate enables, because a gate's check comes a
gated subtree early (about 164 ps at SS) and its setup is 57 to 81 ps. The worst are
``u_rx.u_write_port.u_port_gate`` (enable from ``mwr_ready``) and the frame stage 0 gate.
Turning those two into plain enables made the slice worse after the tree (-95.6 ps over 948
endpoints against -81.0 ps over 500, with ``mwr_ready`` fanned out to 180 flops), so that
change was reverted and the gates stay.

Top views and slew
------------------

The slice's Liberty has no slew limit on its input pins, so the top's placement left a 2.8 ns
slew at the far pins of the eject broadcast. The top's repair now runs with a 120 ps limit
(``MAX_SLEW_PS``).

The slice's views give the slice's own insertion delay (245 to 351 ps at SS, from
``min_clock_tree_path`` and ``max_clock_tree_path``), and the top's tree builder balanced the
top's registers against it with 29 delay buffers, about 944 ps to the top's flops at SS, far
over the 280 ps budget to a slice pin.

Routing
-------

The slice's global route (run slice-r1) has no overflow, and after repair on global routes
its setup WNS at SS is -78.8 ps (TNS -2,940.1 ps over 324 endpoints), worst at the enable of
``u_rx.u_write_port.u_port_gate``, with 926 more hold buffers and -2.0 ps of hold at FF. The
slice then holds 55,739 cells, 9,195 um\ :sup:`2` of cells, 110 of taps and 1,732 of macros,
46.3% of its core.

The top's global route (run top-r1) took 36 minutes with three overflow iterations and no
repair, and left 5,973 gcells of overflow, 4,885 of them on M6. Setup WNS at SS is -515.6 ps
and hold at FF -65.7 ps on global-route parasitics.

The slice's detailed route (8 threads, about 25 GB) converged, but its database was lost. Its
violations went 28,686, 5,550, 3,920, 337, 109, 62, 15, 14, 14 over iterations 0 to 8, and the
router's last DRC report (written at the end of routing) is empty. It finished after 2 h 29 min
36 s (14 h 24 min of CPU). The same stage then placed fillers, and that failed::

    [INFO DRT-0198] Complete detail routing.
    [ERROR DPL-0050] No fillers found for LVTN.

so the routed database was never written, and the iteration log after iteration 8 was
overwritten by a second run, which was stopped. The detailed-route stage now saves its database
right after routing, and the final stage places fillers of both threshold-voltage flavours.

The top's run (4 threads, about 14 GB) left 34,238 violations after its first iteration, which
took 47 minutes, and was stopped. Neither level has a final database or GDS, so the sign-off
command has not run on a layout, and the flat timing, clock-tree, scan-shift and partition
scripts have not run on routed netlists.

Next
----

- Route the slice again (about 2.5 hours at 8 threads), or cap the router's iterations and
  clear what is left by a scripted ECO, so that a pass fits in a session.
- Give the top's routing more room before detailed routing: its M5 straps out of the spine,
  and repair on global routes once the overflow is gone.
- Build the top's tree against the routed slice's views, and bound the delay that the tree
  builder puts in front of the top's flops.
