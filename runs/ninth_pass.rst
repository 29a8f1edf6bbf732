Ninth pass: a routed ECO with new cells at both levels
======================================================

Figures in this record come from the runs named beside them; the run table is ``runs/runs.csv``.
Detailed routes and ECO passes ran at 8 threads (slice) and 6 (top), probes at 2 to 4 threads, each
long run from a clean worktree of the commit named.

What the threshold-voltage ECO could not mend
---------------------------------------------

Run slice-r9 missed sign-off only on clock slew at TT: 61.9 ps at two registers against 60 ps.
Probing its final database and SPEF at TT (one corner loaded) showed the cause. The leaf
``clknet_1_1__leaf_u_send.u_inject.g_vc[0].u_fifo.g_entry[2].entry_clk_copy3`` has nine registers
and one dummy load in a box of about 30 by 27 um, its driver (already ``BUFx12f_ASAP7_75t_SL``) at
(108.2, 130.7) um. The router laid it as one chain: from the driver down past four registers to
y = 115.6 um, west and up M3 to y = 134.7 um, up M5 and west on M4 to the two registers at
(91.5, 141.2) and (101.1, 142.0) um, which therefore see about 60 um of thin wire. The timing
through those registers has room: setup slack 286.7 ps into and 666.9 ps out of ``entry[57]``,
hold 63.7 ps on its data input and 31.8 ps on the scan link to ``entry[56]`` (TT).

Run top-r10's misses after its swaps, read on its final database and SPEF:

* slew at SS, 31 pins up to 357.8 ps: 27 of them inputs of the merge's OR stages, each driven by
  one ``OR2x2_ASAP7_75t_SL`` 157 um down the spine (setup slack on those paths 247.9 to 272.4 ps);
  three eject repeaters at the end of long west and east feeds; and ``clkbuf_reach_13_7802/A``, a
  far-sink clock buffer fed 182 um from its leaf driver;
* clock slew at TT: ``inj_pop[3]`` (87.4 ps) and ``inj_pop[7]`` (65.4 ps), each on a leaf whose
  driver is SLVT;
* hold at FF: four endpoints, -22.8 ps (scan input of ``inj_pop_vc[6]``), -12.1 and -4.7 ps (data
  inputs of two inject mirror registers, one of them behind ``clkbuf_reach_13_7802``) and -0.5 ps.

The ECO stages
--------------

``flow/scripts/eco_route.tcl`` adds two stages after the swaps, each on the SPEF of the database
before it:

* ``eco_route``: a clock leaf with registers over 58 ps at TT gets a copy of its driver, fed from the
  driver's input net and placed at the centre of those registers and their neighbours within 5 um,
  so that they keep their number of stages; a net whose far pins read over
  ``ECO_REPEAT_SLEW_PS`` at SS (the top: 305 ps) gets a buffer halfway to its slowest pin (on a clock
  net, a copy of the driver).
* ``eco_hold``: endpoints under 4 ps of hold at FF get a ``BUFx2_ASAP7_75t_R`` in front of the pin,
  round by round, where setup keeps 30 ps.

Hold is judged in a stage of its own, on the extraction of ``eco_route``'s wires: a dry run of both
edits in one session (top) found only two hold endpoints, since the new nets had no parasitics and
the clock buffers' arrivals moved with them.

On the slice, the route stage split two leaves: the one above, and
``clknet_1_0__leaf_u_send.u_reader.u_data_fifo.g_entry[14].entry_clk_copy5`` (58.5 ps). On the top
it split the leaves of ``inj_pop[3]`` and ``inj_pop[7]`` and put 61 repeaters on slow nets (dry run
at 305 ps; 77 at 300 ps).

Trials that changed the stage
-----------------------------

* Trial slice-r11a: the stage first cleared the guides of every net it had not touched, so that the
  router would assign tracks to the changed nets alone. The router ended with the 690 violations of its first
  pass unchanged (the report's first ten are spacing markers on M2 between untouched nets and the
  rails, where sign-off's DRC found none on run slice-r9) and wrote a database in which 6 of 59,986 nets had wires: a net without guides loses its
  wires. The extraction of that database was 3.0 MB against 121.2 MB, and the hold pass on it found
  318 endpoints (stopped). Every net now keeps its guides, and ``flow/scripts/check_wires.tcl``
  fails the stage when a signal net of two or more pins has no wires (it fails on trial
  slice-r11a's database, 59,961 nets, and passes on run slice-r9's ECO database).
* Trial slice-r11b kept every net's guides. Its router stopped with DRT-1231 at
  ``u_rx.u_frame.g_stage[0].flit[114]$_DFF_P_/SE`` at (46.66, 85.59) um, far from both new
  buffers, about 12 minutes into its first pass, as trial slice-r11a had (and run slice-eco2 of the
  seventh pass, at a scan-enable pin too). It then destroyed that pin's net's wires and ran the
  router again in the same session, which rerouted far more than the changed nets (7,557
  violations at 30% and 14,018 at 60% of its first pass) and was stopped. A stop at a pin without
  access point now records the pin and ends the session; ``flow/scripts/eco_route.sh`` starts the
  pass again, and that pin's net is rerouted with the changed ones.
* Trials slice-r11c and slice-r11d started the route pass with that pin already recorded (written
  by hand from trial slice-r11b's log, to save the twelve minutes of the first stop), at 8 threads.
  Neither router stopped at a pin. Trial slice-r11c was ended by the kernel's out-of-memory killer
  at 80% of its first pass (28.1 GB resident, beside the top's route pass at 17.7 GB on this 47 GB
  machine).
  Trial slice-r11d's first pass took 26 minutes and ended with 1,895 violations (688 of them
  counted by half of the pass, as trial slice-r11a's 690 were); its second pass stood at 1,881 after 16 minutes. Run slice-r9's
  full route needed ten such passes (28,136, 5,955, 4,415, 234 and so on to 0), and the slice's
  passes take about 20 minutes each, so the route would have run about three hours more. It was
  stopped, and the slice stays at run slice-r9. Seven changed nets took a route of the whole
  block: the router reads the untouched wiring back with violations of its own (the first ten of
  trial slice-r11a's 690 lie between untouched nets and the rails, where sign-off's DRC found none
  on run slice-r9) and works on them with the rest.

Run top-r12
-----------

Run top-r10's routed and ECO databases (built on run slice-r8's views) went through the two new
passes with run slice-r9's final views, from worktrees of commits ``43727af`` (route pass) and
``6309ab3`` (hold pass):

* Route pass (6 threads, 3,724 s): the two clock leaves split and 61 repeaters (63 cells, 128 nets
  routed again; the log lists each with its place and loads). The router's passes read 4,597, 489,
  278, 6, 3, 3 and 0 violations (peak 20.5 GB), and no signal net was left without wires.
* Hold pass (12 threads, 2,278 s): on the route pass's extraction the flow read setup -18.0 ps at
  SS and hold -23.8 ps at FF. The swaps (160) took setup to -12.9 ps and the slew pins over 320 ps
  from 6 to 3; then 12 ``BUFx2_ASAP7_75t_R`` in three rounds on seven endpoints (the scan inputs of
  ``inj_pop[2]``, ``inj_pop_vc[6]`` and ``u_reset.rst_south``, data inputs of an inject mirror
  register, ``inj_pop_vc[3]``, ``inj_pop[2]`` and ``reg_req_valid[2]``). The router's passes read
  86, 81, 75, 5, 5 and 0. Two earlier starts of this pass were stopped: one before the swaps came
  into it (6 threads; it had listed 21 hold buffers), to leave memory to the slice's trial, and one
  at 4 threads, started again at 12 once the slice's trial had ended.
* Final (56 s) and GDS (26 s), with run slice-r9's GDS merged.

``signoff run signoff/ni_top.toml -j 8 --only`` structure, size, equiv, crossings, placement,
macros, grid, routing, antenna, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, rebuilt, faults, power, IR, levels and LVS, at commit ``9d7879f``, 1,001 s, with the
slice's views, GDS and report of run slice-r9 (excerpts in ``runs/signoff_excerpts_ninth.txt``).
DRC ran beside it (``--only drc``, its own output folder, 4 jobs): it passes in 4,980 s. The deck ran
on 456 of the die's 2,278 windows, as the command draws them, and 302,891 markers in 19 rules that
the command says stock blocks break too were not judged (run top-r8: 15 markers in 4 judged rules,
on the tree's double-width nets).

.. list-table::
   :header-rows: 1

   * - check
     - run top-r10
     - run top-r12
   * - setup at SS
     - +4.1 ps (run slice-r8's views)
     - -9.3 ps, 7 endpoints, 32.4 ps in all (core inputs ``dsc_cpl_ready`` into slices)
   * - hold at FF
     - -22.8 ps, 4 endpoints
     - +5.0 ps (pass)
   * - slew over 320 ps
     - 31 pins at SS, 2 at TT, 1 at FF
     - 3 at SS, 2 at TT, 2 at FF (inputs of far-sink clock buffers)
   * - clock slew at TT
     - 87.4 ps at 2 pins
     - 37.2 ps (pass)
   * - port skew at SS
     - 40.7 ps
     - 40.8 ps (pass, 44.4 ps allowed)
   * - IR drop VDD / VSS
     - 1.88% / 1.91%
     - 1.88% / 1.91% (pass)
   * - routing, LVS
     - routing pass, LVS not run
     - both pass
   * - DRC
     - not run (run top-r8: 15 markers)
     - pass (456 windows)
   * - power at TT on the workload
     - not read here
     - 431 mW

Sixteen groups pass, and DRC. The top is not signed off: setup at SS, slew at three far-sink
clock-buffer inputs and the levels check (the slice is open) stay open.

The setup miss is the one the eighth pass foresaw: a core input's budget counts from the port
reference register in the north band, clocked 651.5 ps after the block pin at SS, while the slice's
pin is clocked at 1,202.0 ps (313.1 ps after the block pin, one period on) and the slice asks 70.5 ps of setup at ``dsc_cpl_ready``; one buffer
(17.2 ps) lies between the port and the slice pin, so no ECO has a cell to mend. On run slice-r8's
views the same paths passed. The two slew pins are inputs of far-sink clock buffers hung from the
feed nets that the clock-leaf splits rerouted; a repeater there would add a stage to those
registers' clocks.

What the flow now does, and what has not run
--------------------------------------------

Both levels go routed, extraction, ``eco`` (swaps), ``eco_route``, extraction, ``eco_hold``,
``final``. At the top the route pass splits leaves over 58 ps and repeats nets over 305 ps; on the
slice it splits none (``SLICE_ECO_SPLIT_CLOCK_PS`` is empty, after trial slice-r11d) and repeats
none, so it passes its database on, and the hold pass takes the swaps again and buffers only what
reads under 4 ps at FF. Run slice-r9 predates both stages: no slice has gone through them, and the
slice's clock slew at TT stays open. Run top-r12 went through both as committed at ``6309ab3``, on
databases that the earlier stages of run top-r10 had built; a top built from synthesis with these
stages has not run.

Hand-off views of the base
--------------------------

``make handoff-base`` ran for the first time, at commit ``9380cca`` on run slice-r9 and run top-r12
(2 threads, 485 s): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, the SDC of
both modes and the pin order of each level, with the SHA-256 lists in
``runs/handoff_base_ninth.txt``. The top's check that its slice instances match the hand-off's
slice models passed. Neither level is signed off, so these are views of the best routed databases,
not a release; revision B has no layout, so ``make handoff`` as a whole (both revisions and the
pin-order comparison between them) was not run.
