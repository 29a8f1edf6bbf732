Sixteenth pass: the present RTL's layout again, and why the slice's detailed route is slow
==========================================================================================

Figures in this record come from the runs named beside them; the run table is ``runs/runs.csv``.
The RTL is that of commit ``d8a8c31`` (unchanged since). No layout of it is routed yet, so the
last finished layouts, routed and signed off, are still those of commit ``959b7cb`` (runs
slice-r13 and top-r18), which carry the faults that the present RTL mends.

The build cache of the fifteenth pass was not on the machine, so every stage ran again from
synthesis, on commit ``c44e16b`` (flow, constraints and RTL as at ``7a321b4``).

Runs of this pass
-----------------

.. list-table:: Stage times and the flow's own timing estimates
   :header-rows: 1

   * - run
     - stages
     - figures
   * - slice-r24 (14 threads to global route, 11 in detailed route)
     - synthesis 84 s (52,977 cells and 5 macros, 9,294.8 um2), placement 463 s, tree 699 s,
       global route 2,532 s
     - global route with no overflow, setup -38.2 ps at SS, hold +7.9 ps at FF: the figures of
       runs slice-r22 and slice-r23
   * - top-r23 (on slice-r24's tree views, 4 threads)
     - placement 166 s, tree 599 s, global route 1,861 s
     - no overflow; setup -36.5 ps at SS, hold -0.2 ps at FF: the figures of run top-r22

Run slice-r24's detailed route (11 threads, beside run top-r23's detailed route at 4 threads)
took 6 minutes for pin access, then:

.. list-table:: Run slice-r24's detailed route, iteration by iteration
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed
     - memory peak
   * - 0
     - 30,151
     - 53 min 56 s (9 h 21 min of CPU)
     - 24.3 GB
   * - 1
     - 5,924
     - 87 min 44 s (15 h 18 min of CPU)
     - 27.1 GB

The counts equal run slice-r23's at 14 threads, so the router repeats itself across thread
counts. Iteration 1 took longer than iteration 0. At that pace the route could not end, nor its
ECO stages and sign-off run, before this pass ended, so it was stopped in iteration 2,
and so was run top-r23's detailed route (85 minutes into iteration 0, 12,988 violations at its
80% mark), whose ECO stages need the routed slice's final views. Neither level nor revision is
routed on the present RTL.

Why the slice's detailed route takes five hours
-----------------------------------------------

A pass has about six hours of machine time. The slice takes about 70 minutes from synthesis to
global route and then, in its detailed route alone, four to five hours (runs slice-r23 and
slice-r24), so the slice cannot be routed, taken through its ECO stages and signed off in one
pass, and the top, which needs the routed slice's final views for its ECO stages, less so.
Run slice-r9 of an earlier RTL took 12,286 s at 8 threads. The slice's detailed route must
become about twice as fast for one layout pass to fit.

What run slice-r24 shows (read from its global-route and detailed-route logs, and from the
global-route guides in its database by ``scripts/guide_density.py``, which counts guides per
10 um tile and layer):

* The slice routes signals on M2 to M6, but M6 only west of x = 64.8 um (``TOP_ACCESS``: the top
  crosses the slice on M6 and M7 east of that), so over 58% of the slice the signal layers are
  M2 to M5. M6's guides lie only in the west columns.
* The global router's demand sits on the lowest layers: M2 50.6% and M3 53.0% of their derated
  capacity, M4 35.9%, M5 12.8% and M6 18.8% (flat adjustment 0.25). Wire after iteration 0:
  M2 119.7 mm, M3 206.9 mm, M4 130.4 mm, M5 39.5 mm and M6 19.1 mm, with 781,980 vias.
* Iteration 0's violations follow that load: about 14,300 on M2 (6,900 end-of-line keep-out,
  3,115 recheck, 2,485 shorts, 1,115 end-of-line, 734 spacing), about 9,900 on M3 (4,474
  spacing), about 4,200 on M4, about 500 on M5 and about 60 on M6.
* The guide count per tile is even over the logic, about 1,400 to 1,900 on M2 and 600 to 1,100 on
  M3 per 10 um tile, with no single hot spot; the time of iteration 0 grows evenly with its
  progress (10% at 1 min 15 s, 50% at 13 min 40 s, 100% at 53 min 51 s). The router is slow over
  the whole slice, not in one corner.

Trials: per-layer global-route adjustment
-----------------------------------------

The flow takes ``LAYER_ADJUSTMENT`` as one fraction for M2 up to the signal layer, or as layer
and fraction pairs (``SLICE_LAYER_ADJUSTMENT`` in ``flow/flow.mk``, default 0.25 as before), so
that the global router can be held off M2 and M3 and put more of the slice's wire on M4 and M5.
Each trial ran the global-route stage on run slice-r24's tree database at 4 threads, three side
by side (``make FLOW_BUILD=build/expN SLICE_LAYER_ADJUSTMENT="..." -o build/expN/ni_slice/cts.odb
build/expN/ni_slice/global_route.odb``).

.. list-table:: Global route of run slice-r24's tree database under each adjustment
   :header-rows: 1

   * - run
     - adjustment (M2, M3, M4, M5, M6)
     - outcome
   * - slice-r24
     - 0.25 on each
     - no overflow after 21 extra iterations; demand 50.6%, 53.0%, 35.9%, 12.8% and 18.8% of
       capacity (249,419, 357,600, 192,941, 64,197 and 28,105); 643,895 um of global routes;
       setup -38.2 ps at SS and hold +7.9 ps at FF after repair; stage 2,532 s at 14 threads
   * - slice-t23
     - 0.6, 0.5, 0.3, 0.15, 0.15
     - overflow left after 30 extra iterations twice; the router took the non-default rule off
       two clock nets and began a third round; stopped after 68 minutes
   * - slice-t24
     - 0.7, 0.6, 0.35, 0.15, 0.15
     - overflow left after 30 extra iterations twice; the router took the rule off 54 clock
       nets; stopped in its third round after 67 minutes
   * - slice-t25
     - 0.45, 0.4, 0.25, 0.15, 0.15
     - overflow left after 30 extra iterations; the router took the rule off one clock net
       (``clknet_0_u_send.u_inject.g_vc[0].u_fifo.g_entry[0].entry_clk_copy4``, a root net of a
       gate copy's tree) and cleared it in a second round; demand 54.4%, 60.0%, 44.7%, 21.4% and 22.2% of capacity
       (190,989, 313,264, 240,028, 120,423 and 37,595: M2 down 23%, M3 down 12%, M4 up 24%, M5
       up 88%); 655,310 um of global routes (+1.8%); 896 clock nets more than 30 um over their
       box (875 in slice-r24); setup -14.7 ps at SS and hold +8.9 ps at FF after repair (before
       repair -189.5 ps against -147.4 ps); stage 3,909 s at 4 threads, beside the other two
       trials for its first 68 minutes

Conclusion and next step
------------------------

Trial slice-t25's detailed route ran at 11 threads from its global-route database, alone on the
machine, and was stopped in its first iteration when this pass ended. Its progress against
run slice-r24's first iteration at the same thread count:

.. list-table::
   :header-rows: 1

   * - progress of iteration 0
     - slice-r24 (adjustment 0.25)
     - slice-t25 (0.45, 0.4, 0.25, 0.15, 0.15)
   * - 10%
     - 1 min 15 s, 0 violations
     - 1 min 2 s, 0
   * - 30%
     - 5 min 36 s, 6,863
     - 5 min 27 s, 6,096
   * - 40%
     - 9 min 1 s, 6,863
     - 9 min 0 s, 6,096
   * - 50%
     - 13 min 40 s, 6,863
     - 14 min 0 s, 6,096 (stopped after this mark)

Holding M2 and M3 back as far as the global router can still clear its overflow moves about a
quarter of M2's demand and an eighth of M3's up to M4 and M5, and took the flow's setup estimate
at global route from -38.2 to -14.7 ps, but the first routing iteration runs at about the same
pace (14 min 0 s to its 50% mark against 13 min 40 s), with 11% fewer violations at that mark. Stronger holds leave overflow. Layer choice alone,
within what the global router accepts, does not halve the slice's detailed route; whether the
later iterations, which took longer than the first in run slice-r24, shorten with the fewer
violations is not known, since no trial's route ran past its first iteration.

Not tried, and open: the slice's detailed route with M6 over its whole area (it is withheld from
58% of the slice so that the top can cross it there); the route with more room between cells in
the logic (the placer's target density is 0.60); and a route of trial slice-t25 to its end. Until
one of them, or another cause found in the router's logs, brings the slice's detailed route
under about two and a half hours, a layout pass of the present RTL does not fit in one pass.
