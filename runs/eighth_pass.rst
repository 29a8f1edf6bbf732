Eighth pass: slice leaves on one side of the macros, top grid under the bump pads
================================================================================

Figures in this record come from the runs named beside them; the run table is ``runs/runs.csv``.
Thread counts: detailed routes at 8 (slice) and 6 (top) threads, other stages at 6 or 8, probes at
1 to 4, sign-off at 6 jobs. Each long run ran from a clean worktree of the commit named, so that
edits in the checkout could not reach a running tool (OpenROAD reads its script as it goes: an edit
to ``cts.tcl`` while the slice's tree stage ran stopped that stage with a garbled command, and it
was run again from the worktree).

Flat clock tree, partitions and threshold flavours of runs slice-r8 and top-r9
------------------------------------------------------------------------------

``make clock-tree partitions vt-share`` ran for the first time on routed layouts: run slice-r8's
final database and sign-off netlist and SPEF, and run top-r9's (``FIGURES_OUT=build/figures_r8r9``,
one thread). Every clock budget fails:

.. list-table:: Flat clock tree, mode func (``make clock-tree``)
   :header-rows: 1

   * - corner
     - ``clk`` insertion (cap 590 ps)
     - skew (cap 100 ps)
     - block pin to slice pins (budget 280 ps)
     - inside a slice (budget 250 ps)
     - ``ring_clk`` insertion, skew
   * - SS
     - 953.2 ps
     - 340.6 ps
     - 446.9 ps
     - 401.0 ps
     - 159.5 ps, 10.5 ps
   * - TT
     - 792.8 ps
     - 283.9 ps
     - 382.6 ps
     - 328.3 ps
     - 117.5 ps, 8.8 ps
   * - FF
     - 696.8 ps
     - 249.4 ps
     - 344.6 ps
     - 287.4 ps
     - 95.7 ps, 8.1 ps

The partitions script reads 52.56% utilization on the routed slice (against 50% within half a
point), 12.72% on the top's free area, spine and channels 11.688 and 10.800 um (at most 12 um).
SLVT: 5.10% of the slice's cells (3.62% of its area), 9.83% of the top's own (11.52%), 5.34% of
all cells (4.00% of area), against 32%.

The slice's leaves
------------------

Run slice-r8's clock-slew miss (295.4 ps at TT on 39 register clock pins, against 60 ps) came
from leaf nets whose global routes ran far over their boxes. Two causes were read in its global
routes:

* A clock-gate copy whose registers stood on both sides of the west macro column (x = 12.96 to
  21.32 um, M1 to M4 blocked) got one leaf for both sides, and the router took it round the end
  of the column: ``u_rx.u_frame.g_fifo[0].u_fifo.g_entry[1].entry_clk_copy3`` had sinks at x = 1
  to 6 um and 23 to 27 um, and 258 um of guides over its box.
* Elsewhere, in the crowded FIFO area by the east edge, a leaf of ten sinks within 28 by 14 um
  (``u_send.u_reader.u_data_fifo.g_entry[11].entry_clk_copy5``) got a loop of about 150 um on M2
  and M3 down to y = 78 um and back, with no macro between its pins.

The clock-gate copies are now grouped so that no copy clocks registers on both sides of a macro
within the macro's height (``flow/scripts/clone_gates.tcl``; 400 copies against 398). The
global-route stage also lists clock nets whose guides run more than 30 um over their boxes.
Routing those again by an incremental global route in the same session, once every net had its
route, changed no guide (852 nets over 30 um before and after), and was taken out again; a probe
that tried the same from the saved global routes in a new session also changed nothing.

Run slice-r9 (run slice-r7's placement as run slice-r8, the tree stage with the new grouping,
global route at 8 threads, 1,825 s):

.. list-table:: Clock leaves at global route
   :header-rows: 1

   * - run
     - clock nets more than 60 um over their box
     - worst excess
     - register clock pins over 60 ps at TT (global-route parasitics)
     - worst clock slew at TT
   * - slice-r8
     - 95
     - 289.6 um
     - 58
     - 389.6 ps
   * - slice-r9
     - 80
     - 110.6 um
     - 2
     - 65.3 ps

The two pins left are in ``u_send.u_inject.g_vc[0].u_fifo.g_entry[2]`` (entries 57 and 56), on a
leaf 95.9 um over its box. The stage's own figures: setup -7.2 ps at SS and hold +11.9 ps at FF on
global routes.

The top's grid and its sources
------------------------------

Sign-off's IR check of run top-r9 read 6.51% on VDD and 5.85% on VSS against 2.3%, with one
source point a bump, each moved onto the nearest M9 strap of its rail, up to 10.8 um from the
bump. The specification places the sources on the straps under the bump pads. The integration
notes now state the pad (16 um across, on the same 50 um grid for each rail) and the analysis puts a
point every 4 um on every strap of the pad's rail under it (``scripts/bump_sources.tcl``).

Trial grids were built on a copy of run top-r8's final database (grid taken off and built again
by the grid script; signal wires left out) and read with OpenROAD's drop analysis, with sign-off's
instance power of run top-r8 and each slice at its run's 52.1 mW, as in the seventh pass's study
(which reproduced sign-off's figure within 0.5 mV):

.. list-table:: Worst static drop in the top (OpenROAD's analysis, pad sources)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M9 pairs of 1.6 um every 10.8 um, M8 over the slices (the seventh pass's candidate)
     - 18.7 mV (2.67%)
     - 19.2 mV (2.74%)
   * - the same with 2.0 um straps on M8 and M9
     - 16.9 mV (2.41%)
     - 18.3 mV (2.61%)
   * - M9 pairs of 2.0 um every 7.2 um (chosen)
     - 13.4 mV (1.91%)
     - 13.8 mV (1.97%)

With the pairs every 7.2 um on the spine's middle, pdngen left a channel on M8 by the core's east
edge (PDN-0179); set half a pitch off, it builds. The worst nodes were the slices' own (their
current enters at one node each): the east slices on VDD and the west slices on VSS, whose nodes
stand between two pads of that rail. With one source point a bump, the candidate grid had read
3.6% to 4.2% in the seventh pass.

Run top-r10 to its global routes
--------------------------------

Run top-r10 is the top from synthesis on run slice-r8's final views, with the new grid, the
far-sink buffers at 30 um hung one level up, and the tree stage balancing the taps to run
slice-r8's final clock report (297.6 ps mean below the slice pin). pdngen builds the grid with
every shape of both nets connected; ``scripts/bump_sources.tcl`` then printed 936 VDD points under
91 pads and 624 VSS points under 78 pads into ``signoff/ni_top.toml``.

The tree stage put 42 buffers beside 126 far register clock pins, every one hung from its leaf's
feed net, and 103 delay buffers in front of 40 early port registers (0 left after the second pass).
Its taps met their target (692.4 ps late at SS by the stage's estimate): the north band's 3,495
registers at 684.2 ps with no delay buffer, the other taps with one or two.

.. list-table:: Run top-r10's global routes (flow's figures, global-route parasitics)
   :header-rows: 1

   * - global route
     - overflow
     - setup at SS
     - hold at FF
   * - clock nets in the signal range (first)
     - 1
     - -87.5 ps
     - +11.2 ps
   * - the tree's inner nets on M4 to M7
     - 1
     - -52.3 ps
     - +12.0 ps

Every failing path of the first is a core input into a slice (``core7_dsc_cpl_ready`` into
``u_slice7`` the worst). Their input delay counts from a north-band register near the mean, whose
clock came 870.5 ps late at SS against the slice pins' 437.3 ps (early, capture side): the net from
the north half's tap to its first tree buffer, routed on the signal layers, took 117.4 ps where
the tree stage's M5 estimate gives about 20, and each trunk stage 86 to 96 ps. With the tree's
inner nets on M4 to M7 (``TOP_CLOCK_LAYERS``) the reference came to 761.4 ps and the slice pins to
363.2 ps; the same paths still miss by up to 52.3 ps. What is left:

* The north band's registers hang from a tap on the top row's H-tree driver, 55 ps after it, and
  then seven stages below it (three buffers, the eject head's clock gate, three buffers), 297 ps at
  SS. No delay buffer stands in front of that tap, so it cannot be brought earlier from the tree
  stage: its registers, which are most of the top's and so set the mean, come about 100 ps after
  the slices' own at SS on global routes.
* The input paths start from the reference register's late arrival and end at the slice's early
  one: 5% of derate each way on about 700 ps of tree costs some 70 ps at the top, where the slice
  alone, with its own mean 300 ps below its pin, loses about 30. The slice's core inputs pass with
  a few picoseconds at the slice's own sign-off, so the top's longer tree alone breaks them.

Run top-r10's detailed route, ECO and final stages
--------------------------------------------------

The detailed route (6 threads, 5,207 s, 16.8 GB peak) ended with 0 violations after 7 iterations
(18,088, 4,094, 3,162, 271, 14, 14, 0). The ECO stage (595 threshold-voltage swaps) took the flow's
figures from -58.4 ps of setup at SS, -34.2 ps of hold at FF and 50 pins over 320 ps of slew to
+4.1 ps, -22.8 ps and 31 pins. Its new clock-slew pass read 5,152 pins of the top's tree (register
clock pins and the inputs of the tree's buffers and gates) and found 63 over 55 ps at TT; it took
19 buffers to SLVT (the H-tree's trunk, pair and row drivers among them, whose long M7 nets gave
their loads 56 to 112 ps) and left 62, worst 338.5 ps at the input of a far-sink buffer
(``clkbuf_reach_13``): hung one level up, the far-sink buffers' inputs now sit at the end of
their feed nets' long wires. The worst hold path at FF in the flow's final report is the scan path
from ``u_merge.south_flit[49]`` to ``inj_pop_vc[6]`` (-27.5 ps), whose capture clock arrives 190 ps
after its launch clock.

Sign-off groups of run top-r10
------------------------------

``signoff run signoff/ni_top.toml -j 6 -D slice_views=r8 --only`` structure, size, equiv,
crossings, placement, macros, grid, routing, antenna, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, rebuilt and faults, at commit ``3418442`` on run
top-r10's final database with run slice-r8's final views (``slice_views=r8`` names a link to
them, since the slice's own folder held run slice-r9 in progress), 797 s. Power, IR, LVS and the
levels check wait for run slice-r9's sign-off; DRC, the bench, coverage, mutants and the gate-level
bench were not run.

.. list-table::
   :header-rows: 1

   * - group
     - run top-r9
     - run top-r10
   * - setup
     - -74.5 ps at SS, 45 endpoints
     - +4.1 ps at SS (``reg_req_addr[4]`` into ``u_slice0``); the pending row went out
   * - hold
     - -38.4 ps at FF, 8 endpoints
     - -22.8 ps at FF, 4 endpoints (scan input of ``inj_pop_vc[6]``)
   * - slew
     - 41 pins at SS (473.4 ps), 9 at TT, 6 at FF
     - 31 at SS (357.8 ps), 2 at TT, 1 at FF
   * - port skew
     - 62.4 ps, 2 registers late
     - 40.7 ps, passes
   * - clock slew at TT
     - 74.5 ps, 3 pins
     - 87.4 ps at ``inj_pop[3]``, 2 pins
   * - routing
     - passes
     - passes
   * - every other group run
     - passes
     - passes (13 in all)

Trial top-r10e: a routed ECO with new cells
-------------------------------------------

A trial (not in the flow) ran the ECO stage with ``ECO_ROUTE=1`` on run top-r10's routed database,
from a copy of the flow scripts in which that branch first runs the threshold-voltage swaps. Repair
stopped with EST-0104 (inconsistent parasitics state) on the extracted parasitics after the swaps;
with the parasitics estimated from placement before it, repair added 9 buffers for slew and 38 hold
buffers, and the detailed router took 94 nets with their guides. Its first iteration passed over the
whole block: after 13 minutes it stood at 60% with 784 violations. It was stopped there to leave
memory and time to the top's IR run and the slice's last stages, and has no result.

IR of run top-r10
-----------------

The top's configuration reads the slice's views and GDS from the slice's build folder, which held
run slice-r9 (its detailed route running, no GDS yet), so the check stopped there ("no file
build/flow/ni_slice/final.gds"). A copy of the configuration whose slice views and GDS point at run
slice-r8's, the ones run top-r10 was built with, ran ``--only power,ir`` at commit ``07ab438`` (587 s; each slice at its
own run's 52.24 mW, 431.59 mW in all):

* VDD: 1.89% (13.2 mV at ``u_slice5``'s node, x = 249.3, y = 398.9 um), against 2.3%;
* VSS: 1.91% (13.4 mV at ``u_slice3``'s node, x = 82.1, y = 85.3 um).

These are within 0.2 mV of OpenROAD's own analysis of the same grid on run top-r8's placement
(13.4 and 13.8 mV), and a third of run top-r9's 6.51% and 5.85%.

Run slice-r9's detailed route and last stages
---------------------------------------------

The detailed route (8 threads, 12,286 s, 26.6 GB peak) ended with 0 violations after ten
iterations (28,136, 5,955, 4,415, 234, 43, 40, 37, 21, 21, 0). Its last stages ran from the
worktree brought to the checkout's commit, with the global-route and routed databases held as
they were (``make -o``), since only the clock-detour step of the global-route stage had changed
(it had changed no guide): the ECO stage (38 threshold-voltage swaps, 2 of them clock buffers for
clock slew) took the flow's figures from -5.8 ps of setup at SS and +7.6 ps of hold at FF to
+4.0 ps and +7.6 ps, with no pin over 320 ps of slew; its clock-slew pass left 5 tree pins over
55 ps at TT, the worst 68.8 ps. The final stage reads +8.8 ps of setup at SS and +4.9 ps of hold at
FF. The flow's clock report of the final layout: 281.0 ps mean and 322.4 ps max below the slice's
clock pin at SS (run slice-r8: 297.6 and 434.5 ps).

Sign-off of run slice-r9
------------------------

``signoff run signoff/ni_slice.toml -j 8 --record`` at commit ``b73386b`` (1,093 s, figures in
``runs/signoff.csv``): 27 groups pass and clock slew alone is open, 61.9 ps at TT at 2 of 14,002
register clock pins (``u_send.u_inject.g_vc[0].u_fifo.g_entry[2].entry[57]`` and ``entry[56]``)
against 60 ps. Those two hang on the gate copy's leaf whose guides ran 95.9 um over its box, and
whose driver the ECO stage had already taken to SLVT.

.. list-table::
   :header-rows: 1

   * - figure
     - run slice-r8
     - run slice-r9
   * - setup at SS
     - +9.4 ps
     - +4.1 ps
   * - hold
     - +7.7 ps
     - +7.6 ps
   * - port skew
     - 35.2 ps
     - 29.2 ps
   * - clock slew at TT
     - 295.4 ps at 39 pins
     - 61.9 ps at 2 pins
   * - IR
     - 0.63%
     - 0.63% (4.4 mV)
   * - cell area, utilization
     - 9,827.0 um2, 52.6%
     - 9,768.6 um2, 52.30%
   * - power on the workload
     -
     - 52.15 mW
   * - DRC, LVS, routing, bench, gate-level bench, coverage, mutants, equivalence
     - pass
     - pass

The top's IR of run top-r10 counted each slice at run slice-r8's 52.24 mW.

Next
----

* Slice: a buffer beside the two registers of that leaf, by a routed ECO on run slice-r9's
  database (the detailed router's DRT-1231 trap: destroy the wires of the nets it names and run
  it again), or the leaf kept out of the crowded FIFO area before routing. Utilization (52.30%)
  stays over 50%.
* Top: hold at the scan input of ``inj_pop_vc[6]`` and the remaining slew pins need new cells and a
  routed ECO (trial top-r10e's path, with the parasitics estimated before repair); the far-sink
  buffers should hang one level up only where their feed net's driver is near; the north band's
  tree is 100 ps deeper than the slices' at SS; DRC, LVS and the levels check on run top-r10 with
  run slice-r9's views.

With run slice-r9's sign-off finished and its views and GDS in the slice's folder, ``signoff run
signoff/ni_top.toml -j 8 --only power,ir,levels`` ran on run top-r10 at commit ``a76b1ca``: power
passes (each slice at run slice-r9's 52.15 mW, 430.85 mW in all), IR passes with 1.88% on VDD
(13.2 mV at ``u_slice5``) and 1.91% on VSS (13.3 mV at ``u_slice3``), and its pending row went out;
the levels check stays open on the slice's clock slew. Run top-r10 itself was built and its GDS
merged with run slice-r8's slice; the two slices have the same pins and outline.
