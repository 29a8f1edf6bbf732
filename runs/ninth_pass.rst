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
