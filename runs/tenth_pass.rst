Tenth pass: the routed ECO without the tree's non-default rule, and the slice signed off
=========================================================================================

Figures in this record come from the runs named beside them; the run table is ``runs/runs.csv``.
Long runs went from clean worktrees of the commits named: the slice's at 12 threads, the top's at 8.

Why the slice's routed ECO took the router over the whole block
----------------------------------------------------------------

Trials slice-r11a to slice-r11d (``runs/ninth_pass.rst``) stopped because the router's first pass on
the slice's routed database found hundreds of violations far from the two new clock buffers. Their
report was read against the database's non-default rules: the tree builder gives its inner nets
(1,097 nets of run slice-r9: the root, every clock gate's output and the trunk of each gated
subtree) a rule of double spacing, and 673 of trial slice-r11a's 690 markers name one of those nets,
mostly against the M2 rails or a neighbour on M2 (the other 17 lie on the nets that the ECO
changed). The router's own checker (``drt::check_drc``) on the ECO's input database, over the west
part of the slice where most of those markers lay (0 to 20 um by 30 to 90 um), found the same 16
single-net markers with the rule on or off, none of them on a rule's net, and sign-off's DRC passes
the database. So the markers come from the router reading back wires that it had laid under the
rule, not from the layout. In the first iterations of a route on a routed database the router
leaves routed nets alone (it routes only nets without wires), so it cannot mend them there, and
later it rips up everything near them.

The route passes of ``flow/scripts/eco_route.tcl`` now take the rule off every net before routing.
The untouched wires stay as they are, and the changed nets route at the kit's spacing, which
sign-off judges.

Run slice-r13
-------------

Run slice-r9's routed database and its extraction went through the ECO stages again, at commit
``c1f9d1c`` up to the route pass and ``1a3d036`` from the repeat pass on (the route pass held with
``make -o``; the commits between change only the repeat pass and the top's settings).

* Core-input budget. The slice's constraints gave core inputs 470 ps of the cycle outside (the
  block's 440 ps and 30 ps for the top's port buffer). At the top, the budget counts from the mean
  clock arrival of the top's own registers, 651.5 ps at SS in run top-r12, while the slice's
  registers sit about 600 ps after the block pin there (313.1 ps to the slice's pin, about 287 ps
  below it in run slice-r9), and ``dsc_cpl_ready`` into five slices missed setup by up to 9.3 ps.
  At 490 ps the swaps left ``dsc_cpl_ready`` to ``dsc_cpl_data[26]`` at -6.0 ps with every cell on
  the path already SLVT (the first eco stage of this run); at 480 ps they met it: 95 setup swaps
  and 2 clock-buffer swaps, worst setup +4.7 ps at SS in the flow's timing.
* Route pass: the two clock leaves over 58 ps at TT split (``clkbuf_split_1`` beside
  ``entry[57]`` and ``entry[56]`` of ``u_send.u_inject.g_vc[0].u_fifo.g_entry[2]``, 61.9 ps, and
  ``clkbuf_split_2`` in ``u_send.u_reader.u_data_fifo.g_entry[14]``, 58.5 ps), the rule off 1,097
  nets. The first run stopped at DRT-1231 at ``u_rx.u_frame.g_stage[0].flit[114]/SE`` during pin
  access, as every earlier trial had; the second rerouted that pin's net with the changed ones. Its
  router read 67 and then 0 violations, in 8 minutes at 12 threads (peak 27.1 GB), and no signal net
  was left without wires. The stage took 1,051 s with both runs.
* Repeat and hold passes: nothing to mend (no slow net, no hold endpoint under 4 ps at FF: 5.5 ps),
  so both copied the database.
* Final, GDS, views (each corner in a session of its own) and the clock report: about 4 minutes.

``signoff run signoff/ni_slice.toml -j 6`` at commit ``1a3d036`` (1,490 s) failed on one item only:
the pending row for the slice's clock slew, under which nothing failed any more. With the row
removed, ``signoff run signoff/ni_slice.toml -j 6 --record`` at commit ``16a9501`` (1,409 s) gave
**SIGNOFF PASS ni_slice**: 28 groups pass (excerpts in ``runs/signoff_excerpts_tenth.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - run slice-r9
     - run slice-r13
   * - setup at SS
     - +4.1 ps (core inputs at 470 ps)
     - +4.5 ps (core inputs at 480 ps)
   * - hold at FF
     - +7.6 ps
     - +5.5 ps
   * - clock slew at TT
     - 61.9 ps at 2 pins (fail)
     - 51.3 ps (pass)
   * - port skew
     - 29.2 ps
     - 29.3 ps
   * - clock skew, mean insertion below the pin
     - 63.0 ps
     - 63.0 ps, 289.6 ps
   * - IR drop
     - 0.63%
     - 0.63%
   * - cell area, utilization
     - 9,768.6 um2, 52.30%
     - 9,769.2 um2, 52.30%
   * - power at TT on the workload
     - 52.15 mW
     - 52.15 mW

The slice's utilization stays 2.3 points over the specification's 50% within half a point, and
the flat clock tree through both levels stays open; both keep their pending rows.

The slice's abstract (LEF) of run slice-r13 is the same file as run slice-r9's, so the top's
routed database stays valid on it.

Run top-r13
-----------

Run top-r12's route pass (``eco_route``) and its extraction were held; the repeat pass, a new stage
between the route and hold passes, and the hold pass ran at commit ``1a3d036`` with run slice-r13's
views (8 threads), from a worktree of that commit.

* Repeat pass (``eco_repeat``): on the route pass's extraction, 9 nets read over 305 ps at SS. The
  leaf ``clknet_4_2__leaf_clktree_tap_south_half_out_regs``, which the route pass had rerouted
  after taking ``inj_pop[3]`` off it, reached its two far-sink clock buffers 139 and 185 um from its
  driver at 356.6 ps; a copy of its driver now drives both from halfway. The other eight are OR
  stages of the merge and eject repeaters (309.8 to 336.8 ps), each given a ``BUFx6f_ASAP7_75t_SL``.
  The tree's non-default rule came off 83 nets. The router read 638, 48, 6, 1, 1 and 0 violations
  in 29.6 minutes (peak 19.8 GB; 1,918 s for the stage). A first start of this stage was ended by
  the kernel's out-of-memory killer 11 minutes into its route, beside the slice's sign-off and a
  probe; it was started again alone, with the project's other tools marked to go first.
* Hold pass (``eco_hold``): on the repeat pass's extraction the flow read setup -16.8 ps at SS and
  hold -18.2 ps at FF; 106 swaps took setup to -6.9 ps, and 5 ``BUFx2_ASAP7_75t_R`` in two rounds
  mended hold on three endpoints (``u_mirror.tails[4]`` of slice 6's VC 1 is left at 3.9 ps in the
  flow, its setup slack 23.2 ps under the 30 ps that a buffer needs). The router finished in its
  first pass (14.3 minutes, 1,008 s for the stage).
* Final (59 s) and GDS (25 s), with run slice-r13's GDS merged.

The router's own checker reads 386 markers on run top-r12's route database as written (a probe
with ``drt::check_drc`` after the rule was taken off, 322 s), nearly all of them on single nets
(end-of-line and spacing shapes on M2 to M6) that sign-off's DRC passed on run top-r12; the
router's first pass found them again in the repeat pass's route and worked on them from its second
pass on, which is most of that route's half hour (the slice's route took eight minutes). Why wires
that the router wrote read back with these markers was not found.

``signoff run signoff/ni_top.toml -j 12 --only`` structure, size, equiv, crossings, placement,
macros, grid, routing, antenna, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, rebuilt, faults, power, IR, levels and LVS, at commit ``606fd4d`` (the pending rows of
run top-r12 still in), 904 s:

.. list-table::
   :header-rows: 1

   * - check
     - run top-r12 (run slice-r9's views)
     - run top-r13 (run slice-r13's views)
   * - setup at SS
     - -9.3 ps, 7 endpoints (``dsc_cpl_ready`` into slices)
     - -5.6 ps, 5 endpoints, 12.7 ps in all
   * - hold at FF
     - +5.0 ps
     - +5.3 ps
   * - slew over 320 ps
     - 3 pins at SS (356.6 ps)
     - none (pass)
   * - clock slew at TT, port skew
     - 37.2 ps, 40.8 ps
     - 37.1 ps, 39.9 ps
   * - IR drop
     - 1.88% VDD, 1.91% VSS
     - 1.91% (worst rail)
   * - levels
     - open (slice not signed off)
     - pass (run slice-r13 signed off)
   * - power at TT on the workload
     - 431 mW
     - 431 mW

The run failed only on the two pending rows that nothing failed under any more (slew and levels,
both taken out) and stayed open on setup. The five endpoints: two eject-bus bits into slice 3
(``ej_flit[46]`` -5.6 ps and ``ej_flit[40]`` -3.4 ps: the last stretch of the bus into the slice's
pin takes 68.2 ps and arrives with 207.6 ps of slew, and the slice's setup time in its view grows
with that slew), ``dsc_cpl_ready`` into slices 6 and 2 (-2.4 and -1.3 ps) and ``dsc_post_valid``
into slice 6 (-0.1 ps). The core inputs gained 6.9 ps from the slice's tighter budget, and the
slice has nothing more to give there (see run slice-r13).

Trial top-r14 (backed out)
--------------------------

The hold pass was given two more edits at commit ``5ac0919``, run from run top-r13's repeat
database (12 threads, 1,346 s, router 169, 2, 1, 0): on each setup path still under its margin, a
repeater halfway along the wire with the slowest slew (over 150 ps, 20 um or more from its driver),
and the size of an input port's buffer with the most slack. It put 3 repeaters on the eject buses
into slices 1 to 3 and took 16 port buffers from ``BUFx6f`` to ``BUFx3`` (the flow's estimate gave
them 0.6 ps each). The halfway point of the bus into slice 3 lay over a slice; the legalizer put the
repeater 52 um away in the spine, and setup at SS at sign-off fell to -56.6 ps on 10 endpoints
(``--only`` groups at commit ``862b375``; stopped after the slack group). The edits are backed out
(commit ``9d04981``), and the top stays at run top-r13. A repeater for those wires needs a place
on the wire's own route, in the channel it runs through, not the straight midpoint.

Hand-off views of the base
--------------------------

``make handoff-base`` ran again at commit ``70357b6`` on run slice-r13 and run top-r13 (2 threads,
509 s), with the SHA-256 lists in ``runs/handoff_base_tenth.txt``. The pin-order files of both
levels are the same as the ninth pass's. The slice's views are those of a signed-off layout; the
top's are not, and revision B still has no layout, so ``make handoff`` as a whole was not run.

The top's full sign-off
-----------------------

``signoff run signoff/ni_top.toml -j 12 --record`` on run top-r13 at commit ``7cb8883`` (2,535 s):
**SIGNOFF OPEN ni_top**, 28 groups pass, setup at SS open under its pending row. DRC passes on the
456 of 2,278 windows that the command draws (302,339 markers in 19 rules that stock blocks break
too are not judged), and the top's bench, gate-level bench, coverage and mutants pass. The figures
are recorded in ``runs/signoff.csv`` (they had been run top-r2's). The same run without
``--record`` at commit ``70357b6`` (2,594 s) failed its record group against run top-r2's figures
and was run again with it.
