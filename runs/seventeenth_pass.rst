Seventeenth pass: why the slice's detailed route was slow, and the present RTL's layout
=====================================================================================

Figures in this record come from the runs named beside them; the run table is ``runs/runs.csv``.
The RTL is that of commit ``d8a8c31`` (unchanged since). The build cache of the sixteenth pass was
not on the machine, so the slice ran again from synthesis, on commit ``53b384a`` (flow,
constraints and RTL as at ``c44e16b``), as run slice-r25.

Run slice-r25 to global route
-----------------------------

Synthesis 103 s (52,977 cells and 5 macros, 9,294.8 um2), placement 454 s and the tree 741 s at
14 threads, then the global-route stage 4,165 s at 3 threads beside the trials below: no
overflow, setup -38.2 ps at SS and hold +7.9 ps at FF by the flow's estimate, the figures of runs
slice-r23 and slice-r24. The same global-route demand (M2 50.6%, M3 53.0%, M4 35.9%, M5 12.8%,
M6 18.8%) and 643,895 um of global routes.

Trials: what slows the router
-----------------------------

``scripts/route_trial.tcl`` takes the tree database, makes one change, runs a plain global route
(no repair) and the first detailed-route iteration, and prints the router's progress marks, so
that two changes can be set against each other at the same thread count. Each trial was stopped
once its marks were read. Trials slice-t26 to slice-t28 ran side by side at 4 threads each, with
a pin-access step before the global route; slice-t29 and slice-t30 ran side by side at 5 threads
each, without it (the detailed route makes its own). Run slice-r25's global-route stage ran
beside both groups at 3 threads.

.. list-table:: First detailed-route iteration on run slice-r25's tree database
   :header-rows: 1

   * - trial
     - change
     - threads
     - 10%
     - 20%
     - 30% (violations)
   * - slice-t26
     - none
     - 4
     - 2 min 40 s
     - 8 min 29 s
     - (stopped)
   * - slice-t27
     - supply grid cut to its M1 and M2 rails: no M5 and M6 straps and no via stacks (3,537
       supply shapes against 147,255)
     - 4
     - 2 min 55 s
     - 7 min 30 s
     - 11 min 8 s (5,053)
   * - slice-t28
     - M5 straps at a 10.8 um pitch over the logic and at 2.16 um over the macros (35,740
       supply shapes); M6 as in the flow
     - 4
     - 2 min 37 s
     - 7 min 13 s
     - 11 min 24 s (5,540)
   * - slice-t29
     - the tree builder's non-default rule (double spacing) taken off its 1,115 inner clock nets
     - 5
     - 1 min 51 s
     - 4 min 51 s
     - 7 min 7 s (5,648)
   * - slice-t30
     - slice-t28's grid, the rule taken off, and M6 open to signals over the whole slice
     - 5
     - 1 min 45 s
     - 4 min 2 s
     - 5 min 59 s (4,343)

The supply grid's straps and via stacks take about 11% of M3's and 16% of M5's global-route
capacity, but even without them the router's pace at its 20% mark changed by about a tenth
(slice-t27 and slice-t28 against slice-t26). The tree builder's rule weighs far more: at one
more thread, slice-t29 reached the 20% mark in 57% of slice-t26's time. A trial's first
iteration is not the flow's (a plain global route, no repair), and the two groups ran at
different thread counts, so these marks only rank the changes; the flow's own run below measures
the chosen one. The grid (which holds the slice's IR drop of 0.63% against 0.7%, run slice-r13)
and M6 over the slice's east part (where the top crosses it) stay as they are.

The chosen change: clock nets under the default rule
----------------------------------------------------

The flow now takes the tree builder's rule off before the detailed route (``DR_CLOCK_NDR=0``,
``flow/scripts/detail_route.tcl``). The tree's nets still keep to M4 to M6 in the global route,
whose guides were made with the rule. The ECO route passes already took the rule off every net,
so a routed slice had held wires under both rules before. At the top, only the tree builder's
rule goes (70 nets); the top's own trunk rule stays.

The detailed route also runs in two stages now, each leaving a database: the first stops at its
iteration bound (3 for the slice, 1 for the top) and writes ``routed_early.odb``; the second starts
the router again on that database. Started on a routed database, the router keeps every wire,
routes only nets without wires in its first three iterations and repairs the violations in place
from its fourth. So a stopped route can go on from the first stage's database instead of from
global route.

Run slice-r25's detailed route
------------------------------

Both stages at 11 threads, beside run top-r24's route at 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - iterations (violations after each)
     - time
   * - first, from global route, bound 3 (iterations 0 to 3)
     - 25,560; 4,379; 3,105; 132 (run slice-r24 with the rule: 30,151 and 5,924 after its first
       two)
     - pin access 5 min 42 s; iterations 18 min 53 s, 19 min 40 s, 15 min 30 s and 8 min 18 s;
       stage about 69 minutes; peak 25.0 GB
   * - second, from the first stage's database
     - the first start stopped 2 minutes into its first iteration with DRT-1231 at
       ``u_send.u_reader.u_data_fifo.g_entry[1].entry[103]``'s D pin, the second 50% into it at
       ``u_regs.err_count[11]``'s scan-enable pin; the third, with those two nets' wires taken
       off: 130; 109; 109 (the three iterations that route only nets without wires); 61; 27; 12;
       12; 0
     - 3,576 s for the three starts; the third 5 min 39 s of pin access and 29 min 18 s of
       iterations (the first two 11 minutes each); peak 31.1 GB

The routed slice has 510,917 um of wire (M2 115.3 mm, M3 204.0 mm, M4 132.9 mm, M5 39.6 mm,
M6 19.1 mm) and 733,633 vias. So the whole detailed route took about 2 h 9 min at 11 threads,
against 4 h 41 min at 14 threads unfinished (run slice-r23). The stage script
(``flow/scripts/detail_route.tcl``) was rewritten in place while the first stage ran, and the
session, which reads its script as it goes, stopped with a Tcl error at a line of the new file
once its route had ended and its database had been written (09:40:42, the route's last
iteration ending at 09:40). Make marked the stage failed; its database was kept, stamped by
hand, and the second stage read it and routed it clean. Scripts of a running stage are since
replaced by rename, which the running session does not see.

Run slice-r25's ECO stages
--------------------------

On the routed database with the flow's extraction, before any swap: setup -34.3 ps at SS, hold
+7.7 ps at FF, no pin over 320 ps of slew. The threshold-voltage pass made 657 swaps (5 clock
buffers among them) and left setup at -27.3 ps, all on core inputs:

.. list-table:: Worst setup paths after the swaps (flow's extraction, SS)
   :header-rows: 1

   * - input
     - endpoint
     - slack
   * - ``mwr_ready``
     - ``u_rx.u_write_port.count[1]``
     - -27.3 ps
   * - ``mwr_ready``
     - ``u_rx.u_write_port.count[0]``
     - -21.1 ps
   * - ``dsc_cpl_ready``
     - ``dsc_cpl_valid``
     - -19.6 ps
   * - ``dsc_cpl_ready``
     - ``dsc_cpl_data[13]``
     - -15.8 ps

On the worst, the input counts from the mean clock arrival at the port registers (339.0 ps)
while ``count[1]`` is clocked at 277.6 ps, and ``mwr_ready`` passes four buffers (158 ps) before
its first gate; every cell on the path is already SLVT, so the swap pass cannot mend it.

Eleven pins of the tree read over 55 ps of slew at TT on the extracted routes. The worst are the
four clock-gate clock pins on ``clknet_leaf_137_clk`` (131.3 to 152.4 ps; a BUFx8 driving four
gates spread over 25 by 34 um), the input of ``clkbuf_leaf_293_clk_regs`` (108.0 ps) and the
register it drives (90.5 ps). The route pass splits only leaves whose register pins are over
ECO_SPLIT_CLOCK_PS; it split 3 leaves (3 buffers added, 9 nets rerouted). The clock-gate pins are
outside its reach.

The route pass (2,128 s, three starts of its router's iterations over the whole slice), the
repeat pass (160 s, nothing to repeat) and the hold pass (194 s: one swap, no hold buffer) left
the flow's final report at setup -34.5 ps at SS (TNS -391.5 ps) and hold +4.9 ps at FF; the
split moved the write port's clock and took back the swaps' gain. Five tree pins still read over
55 ps at TT, the worst the same clock-gate pin at 152.4 ps. The flow's clock report puts the
slice's registers 300.5 ps below the pin on average and 344.9 ps at most at SS (budget 250 ps,
an open item in ``signoff/pending`` as before). The routed slice's picture is
``runs/ni_slice_r25_routed.png``.

Sign-off of run slice-r25
-------------------------

``signoff run signoff/ni_slice.toml -j 8 --record`` on run slice-r25's final database, started
at 11:57 from the checkout at ``5b1ade0``: SIGNOFF FAIL on ``slack`` was
already certain when the run was stopped, 35 minutes in, because the pass was ending; it wrote no
``report.json`` and recorded no figures (``runs/signoff.csv`` is unchanged). What had reported:

* passed: lock, size, structure, placement, design, crossings, grid, equiv (6 of 6), lvs (7 of
  7), parasitics, electrical (13 of 13), corners, exceptions, clocks (10 of 10), constrained, sdc,
  coverage (lines 99.5% by the slice's own bench), bench (15 of 15) and power; frozen, rebuilt and
  antenna N/A;
* failed: slack, 35 of 36 items: setup in func mode at SS -34.2 ps, ``dsc_cpl_ready`` to
  ``dsc_cpl_data[7]``, 51 of 29,285 endpoints missing by 376.8 ps in all;
* not reported: routing, drc, ir, mutants, gatesim, rtl, macros, levels, goals and faults.

Run top-r24
-----------

On run slice-r25's tree views at 4 threads: views 140 s, placement 192 s, tree 666 s, global route
1,897 s, with no overflow, setup -36.5 ps at SS and hold -0.2 ps at FF (the figures of runs
top-r22 and top-r23). Its first route stage took the tree builder's rule off 70 nets (the trunk
rule stays) and ran iteration 0 in 88 min 39 s (18,362 violations, peak 15.6 GB). Its second iteration ran at 4 threads beside the slice's ECO stages, and was stopped at its 40%
mark (12,770 violations) so that the slice's sign-off had the machine; the top has no routed
database of the present RTL.

What is open
------------

* The slice's setup on the core inputs ``dsc_cpl_ready`` and ``mwr_ready`` (sign-off -34.2 ps at
  SS on 51 endpoints). The capture registers sit on early leaves of the tree (``count[1]`` at
  277.6 ps against the port registers' mean of 339.0 ps in the flow's report), and the inputs'
  first gates lie behind four buffers; the flow's swap pass has no cell left to swap there.
* The flow's own estimate of the clock slew of ``clknet_leaf_137_clk`` (152.4 ps at TT against
  60 ps), where sign-off's clock check passes: the route pass splits only leaves with register
  pins over its limit, and this leaf feeds four clock gates spread over 25 by 34 um. Not read
  further.
* The top's detailed route on the present RTL, its ECO stages on the routed slice's views, and
  its sign-off; revision B's layout from global route on.
