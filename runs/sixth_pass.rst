Sixth pass: threshold-voltage ECO, macro clock buffers, slew bound at global route
=================================================================================

Figures in this record come from the runs named beside them; the run table is ``runs/runs.csv``.
Thread counts: detailed routes at 6 (top) and 8 (slice) threads, other stages at 4 or 6, sign-off
at 5 or 6 jobs.

What run slice-r7 and run top-r7 left, read at their causes
-----------------------------------------------------------

* Slice port skew (87.8 ps at SS). The late port registers (dsc_cpl_data, dsc_post_valid, up to
  420.9 ps at the tree stage against a mean of 336.4 ps) hang from ten leaves under one branch net
  of 97 fF. 75 fF of it were three macro clock pins (u_completion.u_sram's rclk, u_slots_low's rclk
  and wclk, 25 fF each), which the tree stage hung on the feed net of their nearest register leaf.
  The branch's slew was 108 ps and each leaf under it took about 110 ps.
* Slice setup (-26.0 ps at SS, 154 endpoints). The misses were small (median -6.3 ps) and of three
  kinds: the reset register into message-table clock-gate enables (51), ``mwr_ready`` into the write
  port's output registers and counters (about 75), and the admission pipeline into notify_data (15).
* Slice slew (47 pins at SS). After routing, the worst were clock-gate scan enables of the send
  reader's data FIFO (copies made by the gate cloning), on one net each over 320 ps.
* Top slew (203 pins at SS). Repair on global routes had found two pins over the limit: the
  ``MAX_SLEW_PS`` bound of 250 ps was set only in the placement session, so that stage repaired to
  320 ps less 15%, and the routed spine buses carry more capacitance than their global routes
  estimate (u_merge.row1_flit[22]: 25.4 fF on the global routes of run top-r7, 32.9 fF in the
  sign-off SPEF, for 157 um on M5 driven by an OR2x2).
* Top IR (6.49% on VDD). The sign-off IR check puts each slice's power (52.1 mW) on one node of
  its supply pins, the one nearest the slice's centre (u_slice4: 249.288, 556.584 um, on the middle
  M6 strap), and the worst drop of each slice is that node. The top's own cells in the same run
  read up to 24.4 mV (3.48%) on VDD and 20.0 mV (2.86%) on VSS, so the top's grid is over the
  2.3% limit even apart from those nodes. Not changed in this pass.
* Top clock slew (154.1 ps at TT). u_merge.south_loaded was placed at x = 101.1 um in the channel
  between slices, 59 um from the other sinks of its clock net (near x = 160 um). Not changed in
  this pass.

Changes
-------

* ECO stage (``flow/scripts/eco_vt.tcl``): threshold-voltage swaps on the routed database. Every
  kit cell has _R, _L and _SL flavours of one footprint, so a swap keeps every wire and the
  extracted parasitics stay exact. Drivers of nets over 310 ps of slew and the data cells of paths
  under +4 ps of setup slack go to _SL; data cells of paths under +2 ps of hold slack go one step
  slower where the setup slack through them stays above the margin. Clock-tree cells and clock
  gates are not swapped. The stage reads the SDC again after the SPEF, so that its port budgets
  count from the same reference register as sign-off's.
* Clock tree stage: each macro's clock pins get their own BUFx12f, driven from the net one level
  above their nearest register leaf, which keeps the macro about one stage ahead of its flops.
* Clock tree stage, ``LATE_INPUTS`` (slice: ``mwr_ready``): the input's capture registers that also
  drive an output port (mwr_data, mwr_addr, mwr_strb) get one BUFx4 more on their clock.
* Global route: ``GR_MAX_SLEW_PS`` bounds slew in repair there too (top 250 ps, slice 260 ps).

Trial slice-r7e: the ECO on run slice-r7's routed database
----------------------------------------------------------

Run slice-r7's routed database and extraction went through the new ECO stage (2 minutes), the
final stage, GDS and views. The stage's own figures (first version, port budgets taken before the
SPEF): setup -26.0 to -18.8 ps, 445 swaps. With the SDC read again after the SPEF: setup at SS
-26.0 to -11.5 ps, hold at FF -1.3 to +2.7 ps, pins over 320 ps 50 to 30; 359 swaps (341 for setup,
13 for hold, 5 for slew).

Sign-off (``signoff run signoff/ni_slice.toml -j 6``, 1,929 s, not recorded, at commit 5c14de0
with the tree-stage change not yet committed; it does not enter this layout): 26 groups pass (DRC,
LVS, routing, IR 0.63%, equivalence, gate-level bench, bench, coverage, mutants, goals). Setup
-11.5 ps at SS (``mwr_ready`` to u_rx.u_write_port.count[1], 46 of 28,922 endpoints, 223.2 ps in
all); hold passes at every corner (+2.7 ps at FF); slew 26 pins at SS, 22 at TT, 26 at FF, all at
the send reader's clock-gate scan enables (worst 355.0 ps at SS); port skew and clock slew as in
run slice-r7 (same tree). Power 52.1 mW (leakage 0.77 mW).

Trial slice-t15: the macro clock buffers at the tree stage
----------------------------------------------------------

The tree stage alone on run slice-r7's placement, with the macro clock buffers (placement
parasitics, SS): the port registers' arrivals went from 303.0 to 420.9 ps (run slice-r7's tree) to
303.0 to 358.2 ps, mean of all registers 334.8 ps; the dsc_cpl_data registers 333.1 to 350.4 ps.
Hold buffers at the tree stage fell from 2,710 to 2,057.

Run top-r8: the top on the routed slice's views
-----------------------------------------------

From synthesis on run slice-r7's final views (6 threads to global route, 6 for the detailed
route, 4 after it), with the global-route slew bound. Global route: no overflow, setup -34.9 ps at
SS (``core5_mwr_ready`` into u_slice5, the slice's own ``mwr_ready`` path showing through its
view), hold +8.5 ps at FF (run top-r7 on the slice's views after its tree: -32.8 ps); repair there
found 598 slew violations and buffered 575 nets (run top-r7: 113), and put in 407 hold buffers.
Detailed route: 28 iterations, 6,288 s, peak 15.7 GB, ended at 3 Rect Only markers on M5 on the
row net clktree_row_241932_out at u_slice6's clock pin (x = 171.4 um). ECO stage: setup -89.5 to
-55.5 ps at SS, hold -25.6 to -12.9 ps at FF, slew pins 46 to 24, 1,527 swaps.

Sign-off (groups without DRC, the bench and the other function groups; ``-j 5``, 1,593 s, not
recorded, at commit 87dbc45, on trial slice-r7e's final views and GDS): 14 groups pass, LVS 7 of 7
and structure 7 of 7 among them. Setup -55.5 ps at SS (u_reset.rst_centre to reg_req_valid[1],
34 endpoints; its last wire takes 132.5 ps and arrives at 401 ps of slew), hold -12.9 ps at FF (134
endpoints) and -0.4 ps at TT (one core input into u_slice2), slew 24 pins at SS (worst 591.8 ps at
wire9972/A), IR 6.49% VDD and 5.83% VSS as in run top-r7, port skew 85.2 ps at SS, clock slew
146.1 ps at TT (u_merge.south_loaded), routing 3 Rect Only markers. Power 429.4 mW, of which the
slices 416.7 mW.

The top's row nets into the slice clock pins now keep the default routing rule (commit 87dbc45);
that has not been routed yet.

Run top-r8's DRC (``signoff run signoff/ni_top.toml -j 4 --only drc``, 7,786 s beside the slice's
detailed route): 3 of 7 items pass. Four rules fail with 15 markers, all on the clock tree's
nets at double width, a width that the deck forbids as an even multiple of the minimum: M4.W.3
(4, on the trunk in the spine at x = 165 um), M5.W.3 (5) and M7.W.3 (4) and M5.AUX.3 (2, a bend)
at the row net clktree_row_241932_out by u_slice6's clock pin. The slices' supply stacks, which
failed V8.S.1-2 and M7.W.2 in run top-t8, have no marker. The trunk nets now route at double
spacing and the default width (commit 6dcb085).

Run slice-r8: the new tree stage on run slice-r7's placement (not finished)
---------------------------------------------------------------------------

Run slice-r7's netlist and placement (unchanged in content) went through the new tree stage (macro
clock buffers and the useful skew for ``mwr_ready``, 472 s), global route with the 260 ps slew
bound (2,023 s) and a detailed route at 8 threads. Tree stage (placement parasitics, SS): port
registers 303.0 to 369.4 ps against a mean of 335.1 ps over all registers, mwr_data 356.8 to
369.4 ps (one buffer later than the others), dsc_cpl_data 333.1 to 350.4 ps; 2,277 hold buffers
(run slice-r7: 2,710). Global route: no overflow, setup -19.2 ps at SS on four endpoints, all from
u_send.u_packet.push_ptr into inject FIFO entries (the ``mwr_ready`` paths are no longer among the
ten worst), hold +11.1 ps at FF; repair found 628 slew violations and buffered 575 nets.
Detailed route: 28,812, 6,046, 4,387 and 184 violations after iterations 0 to 3 (35, 47, 54 and 36
minutes), then 13, 3 and 3. The session ended here, with the route still iterating at 3 violations,
so this run has no routed database, ECO or sign-off; its global-route database is the place to
start from.
