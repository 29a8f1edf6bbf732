Eleventh pass: the top's last setup misses mended in its clock tree
=====================================================================

Figures in this record come from the runs named beside them; the run table is ``runs/runs.csv``.
The top's run went from a clean worktree of commit ``91e1493`` at 8 threads.

Where the top's five setup misses came from
-------------------------------------------

Run top-r13 missed setup at SS by 5.6 ps on five endpoints (``runs/tenth_pass.rst``). A timing
session built from sign-off's own inputs (its Liberty files, run top-r13's final database, sign-off's
SS parasitics and the project's SDC, one corner a session) gave the same five slacks to 0.1 ps, and
was then used to try threshold-voltage swaps of clock cells before any layout run. Swapping a cell's
flavour keeps its footprint and pins, so the parasitics stay exact.

* The two eject-bus bits into slice 3 are launched by ``ej_flit_west[46]`` and ``[40]``, behind the
  west steering gate. Taking that gate and its buffers to SLVT (about 27 ps earlier) mended them but
  left the registers' own inputs from the eject FIFO at -8.0 ps: both sides of those registers are
  tight. Their two leaf buffers alone (``clkbuf_4_4_0`` and ``clkbuf_4_10_0`` of the gate's
  subtree) move only the two groups of 9 and 12 registers, whose input paths had 22.2 and 52.4 ps
  at SS and whose outputs had 13.5 and 11.2 ps of hold at FF.
* The core inputs' budget counts from the register nearest the top's mean clock arrival (615.5 ps
  at SS). The slices' registers sit about 16 ps earlier (the slices' pins at 314 to 319 ps, and
  281.1 ps below the pin by the slice's clock report), within the 20 ps that the plan allows, but
  the 5% derate on the unshared parts of the two clock paths takes what is left of the slice's
  480 ps. Moving the top's registers earlier as a whole is what mends it. The taps of the north and
  south bands and of the south half to SLVT moved the mean to 609.6 ps; with the north half's delay
  chain as well, to 607.7 ps, and the worst core input to +1.3 ps. The south half's delay chain
  was left as built: with it, ``bus_rsp_rdata[19]`` (from a slice into the top's registers) missed
  by 2.7 ps. Slowing the row buffer of slices 2 and 6 instead cost hold at FF (0.6 ps left).

.. list-table:: What-if on run top-r13 (sign-off's parasitics)
   :header-rows: 1

   * - swaps
     - top mean at SS
     - worst setup at SS
     - worst hold at FF
   * - none (run top-r13)
     - 615.5 ps
     - -5.6 ps
     - +5.3 ps
   * - west steering gate and all its buffers
     - 614.5 ps
     - -8.0 ps (eject FIFO into ``ej_flit_west``)
     - +5.3 ps
   * - band and south-half taps, two steering leaves
     - 609.4 ps
     - +0.4 ps
     - +5.6 ps
   * - the same and the north half's delay chain
     - 607.7 ps
     - +1.3 ps
     - +3.8 ps
   * - the same and the delay chains of the south half and south band
     - 606.5 ps
     - -2.7 ps
     - +3.4 ps

The flow change (commit ``91e1493``)
------------------------------------

The threshold-voltage pass of the ECO stages (``flow/scripts/eco_vt.tcl``) has two new steps:

* Tree flavours. The cells that ``ECO_TREE_SL`` names go to SLVT; for the top, ``flow/flow.mk``
  names the three taps and the north half's delay chain, with the reason. A pattern that matches
  no cell stops the stage.
* Launch advance. A path still under the setup margin at SS after the data-path swaps, launched
  by one of the level's registers, gets the clock buffers of its launch path below the point where
  the capture path joins it taken to SLVT one at a time, nearest the register first. Buffers that
  also clock a slice are left alone. A swap is kept only if its endpoint gains, no other endpoint
  falls under the margin or loses more than 0.2 ps, and the worst hold at FF does not fall below the
  hold margin or its value before; otherwise it is undone. The slice does not set either step.

Run top-r15
-----------

Run top-r13's repeat database and its extraction were held (``make -o``), and the hold pass ran
again with the new steps on run slice-r13's views.

* Hold pass: on the repeat pass's extraction the flow read setup -16.8 ps at SS and hold -18.2 ps
  at FF, as in run top-r13. The tree step took the 7 named cells to SLVT; the launch advance took
  ``clkbuf_4_4_0`` (``ej_flit[46]`` from 1.6 ps to over the 4 ps margin in the flow's timing) and
  ``clkbuf_4_10_0`` (``ej_flit[40]`` from 3.7 ps) and left hold alone; 80 swaps in all, setup
  +0.2 ps at SS in the flow. Six ``BUFx2_ASAP7_75t_R`` in three rounds mended hold at
  ``inj_pop_vc[6]``, ``inj_pop_vc[7]`` and slice 6's ``u_mirror.tails[4]``. The router finished
  in its first pass with 0 violations (13.7 minutes, peak 19.2 GB; 967 s for the stage).
* Final (56 s) and GDS (24 s), with run slice-r13's GDS merged.

``signoff run signoff/ni_top.toml -j 12 --only`` corners, parasitics, slack, clocks, electrical,
sdc, constrained and exceptions at commit ``91e1493`` (about 8 minutes) passed every group but one
item: the pending row for setup, under which nothing failed any more. Setup at SS is +1.2 ps
(``dsc_cpl_ready`` into slice 6), hold +3.7 ps at FF, over 28,114 timed endpoints. The row is out.

The top's full sign-off
-----------------------

``signoff run signoff/ni_top.toml -j 12 --record`` on run top-r15 at commit ``985888e`` (DRC, the
last group, ended at 2,690 s): **SIGNOFF PASS ni_top**, 29 groups pass (excerpts in
``runs/signoff_excerpts_eleventh.txt``), and the figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run top-r13
     - run top-r15
   * - setup at SS
     - -5.6 ps, 5 endpoints
     - +1.2 ps (``dsc_cpl_ready`` into slice 6)
   * - hold at FF
     - +5.3 ps
     - +3.7 ps (``dsc_post_data[16]`` into slice 4)
   * - clock slew at TT
     - 37.1 ps
     - 37.1 ps
   * - port skew (clk at SS)
     - 39.9 ps
     - 39.3 ps
   * - IR drop, worst rail
     - 1.91%
     - 1.91%
   * - cell area
     - 4,003.4 um2
     - 4,003.4 um2
   * - power at TT on the workload
     - 431 mW
     - 431 mW

Both levels of the base now give SIGNOFF PASS: run slice-r13 and run top-r15. Both come from
held databases of earlier runs (``make -o``), as the records say stage by stage; one ``make
signoff`` from a clean checkout has not yet been run to its end (see below). The margins are thin:
1.2 ps of setup at SS and 3.7 ps of hold at FF at the top. The closing notes of the sign-off
command warn that flat timing read a block's hold 4 to 6 ps worse than its view did; the project's
flat timing (``make figures``) is the check for that.

Flat timing of run top-r15
--------------------------

``make figures`` on run slice-r13 and run top-r15 (both netlists, each slice's SPEF by instance,
one corner a session; flat timing took 228 to 240 s a run) found what the views hide:

.. list-table::
   :header-rows: 1

   * - run
     - worst
     - total
     - endpoints below zero
   * - func, setup at SS
     - -53.6 ps (``u_slice3/ej_flit_q[46]``)
     - -3,186.6 ps
     - 437, all from the top into a slice
   * - func, hold at FF
     - -21.9 ps (``u_slice4/u_send.u_queue.skid_data[1][16]``)
     - -10,840.6 ps
     - 1,536 (999 of the 1,000 worst from the top into a slice, the worst from core inputs)
   * - shift, setup at SS
     - +415.9 ps
     - 0
     - 0
   * - shift, hold at FF
     - -21.9 ps
     - -10,840.6 ps
     - 1,536

* Setup. The worst path is the one that sign-off timed at +1.2 ps after the eleventh pass's swaps:
  ``ej_flit_west[46]`` into slice 3. Inside the slice its first gate, a ``BUFx2_ASAP7_75t_R``
  hold buffer, takes 73 ps behind the 207.6 ps edge that the top's 157 um wire delivers, about
  45 ps more than behind a sharp edge. The slice's views are written from its constraints without
  driving cells (the sign-off command's closing notes: a driver's delay would be counted into every
  arc), so every input is characterized at an ideal edge and the view's setup constraint is one
  number (``setup_rising`` of ``ej_flit[46]``: -98.4 ps, scalar). At the top, 725 slice input pins
  read over 100 ps of slew at SS and 71 over 200 ps. Register-bus inputs (``reg_req_wdata``,
  ``reg_req_addr``) into slices 0 and 4 miss the same way (-44.1 ps).
* Hold. Core inputs count from the register nearest the mean clock arrival, which in the flat
  design is a slice register (``u_slice2/notify_data[16]``, 385.6 ps at FF, early) and at the top
  one of the top's own (an eject FIFO register, 401.8 ps), 16.2 ps later. The worst capture
  register sits behind a clock-gate copy in slice 4, 71 ps after the flat reference, so data from a
  core that changes at the reference misses hold by 21.9 ps; sign-off by the views reads +3.7 ps on
  the same pin. The top's own tree and the slices' agree well at FF (mean 430.4 ps against 416.1
  to 429.9 ps, ``make clock-tree``), so the gap comes from the reference's choice and the skew
  inside the slice, not from the top's tree. This was not worked on further in this pass.

The flat checks had passed by design: ``make figures`` reported negative flat slack without
failing. Flat timing now fails on negative slack by default (``FIGURES_STRICT``), and both misses
stand in ``signoff/pending``.

``make clock-tree`` on the same layouts: ``clk`` insertion 841.2 ps and skew 294.0 ps at SS
(695.1 and 244.2 ps at TT), the block pin to the slice pins 339.4 to 361.7 ps, inside a slice
294.4 to 295.6 ps at SS, against 590, 100, 280 and 250 ps (runs slice-r8 and top-r9: 953.2 and
340.6 ps at SS). The top's own registers spread over 262.0 ps at SS (528.4 to 790.4 ps), the
latest being ``inj_pop_vc[6]`` and slice 6's ``u_mirror.tails[4]`` behind the clock-reach buffers.

Trial top-r16 (backed out)
--------------------------

The repeat pass was given two more edits at commit ``90d6404``: nets into a slice's input pins over
100 ps at SS were repeated too, and every repeater was placed halfway along the net's own wires
(found from the routed database, moved along them to the nearest point outside the slices) rather
than at the straight midpoint. A first start placed cells for slice pins at the slice's centre,
since the pass located a macro's pin by the macro's box (95 of 617 repeaters legalized 20 to 41 um
away); it was stopped in its route, and the pin and the wire graph's T-junctions were mended.

Run from run top-r13's route database at 12 threads: 616 repeaters (most at most 2.9 um from
their points), 1,232 nets rerouted, and the router read 10,719, 596, 195 and then 0 violations
(1,535 s). The hold pass then read setup at -235.5 ps at SS in the flow's timing, and the final
stage -170.8 ps (``ej_flit_west[39]`` into slice 3), hold -4.1 ps at FF. The path shows why:

* the chain net from ``ej_repeater_west_0`` to ``ej_repeater_west_1`` also feeds slice 1's pin
  from the spine, so its repeater went into the spine and took the next chain repeater with it,
  and the bus now runs from the channel to the spine and back (58.5 ps and 180.2 ps of slew where
  it had about 33);
* after the rerouting, the last repeater into slice 3 drives 41.4 fF and reaches the slice's pin
  at 354.7 ps of slew, worse than the 207.6 ps before.

The edits are backed out (the flow equals commit ``91e1493`` again), and the top stays at run
top-r15. A repeater on a net with several loads needs the loads split by the wires' branches, not
by straight distance from the driver, and a reroute of this size moved wires that the change did
not touch.

Run top-r17
-----------

The repeat pass at commit ``8c5a7f9`` repeats only nets whose one load is a slice input pin over
150 ps at SS, at the routed midpoint of their wires, with the macro pin located at its own shape.
Run from run top-r13's route database and then through the hold pass, at 12 threads:

* Repeat pass: 114 repeaters (105 on slice-pin nets and the 9 slow nets of run top-r13), all within
  2.9 um of their points after legalization; 228 nets rerouted, the router read 135, 41, 1, 1 and
  0 violations in its later passes (1,414 s).
* Hold pass: the flow read setup -22.5 ps at SS and hold -27.2 ps at FF; the tree swaps, one
  launch-advance swap (``clkbuf_4_10_0``, for ``ej_flit[40]``) and 59 swaps in all took setup to
  +0.1 ps, and 11 hold buffers mended hold; route 2 then 0 violations (1,289 s).
* Final (57 s) and GDS (25 s).

.. list-table::
   :header-rows: 1

   * - figure
     - run top-r15
     - run top-r17
   * - sign-off setup at SS (views)
     - +1.2 ps
     - +0.1 ps
   * - sign-off hold at FF (views)
     - +3.7 ps
     - +4.1 ps
   * - flat setup at SS
     - -53.6 ps, 437 endpoints, -3,186.6 ps in all
     - -48.4 ps, 321 endpoints, -2,789.4 ps in all
   * - flat hold at FF
     - -21.9 ps, 1,536 endpoints, -10,840.6 ps in all
     - -20.9 ps, 1,699 endpoints, -14,389.0 ps in all

The eject bits into slice 3 left the worst flat paths; the worst are now register-bus inputs into
slices 0 and 4 (``u_regs.req_addr_q[3]``, -48.4 ps), whose nets feed two slices and so were not
repeated, and one path from slice 7 into the top's eject credit counter reads -9.1 ps flat. The
faster eject wires cost hold: more core and eject inputs fall under zero flat at FF. Flat timing ran
as ``make flat-timing`` on sign-off's netlists and parasitics of run top-r17
(``signoff run --only`` of the timing groups, ``build/signoff/ni_top_r17q``).

``signoff run signoff/ni_top.toml -j 10 --record --out build/signoff/ni_top_r17`` at commit
``8c5a7f9`` (2,693 s to its last group, DRC): **SIGNOFF PASS ni_top**, 29 groups (excerpts in
``runs/signoff_excerpts_eleventh_r17.txt``): setup +0.1 ps at SS, hold +4.1 ps at FF, clock slew
37.2 ps at TT, port skew 39.7 ps, IR 1.91%, cell area 4,019.1 um2, power 431 mW. Its figures
replace run top-r15's in ``runs/signoff.csv``, and run top-r17 is the top that the README quotes,
since its flat timing misses by less. Flat timing still misses at both corners, so the block is not
signed off. ``.ci/run`` on a clean clone at commit ``8c5a7f9`` with an empty HOME passed in 961 s.
