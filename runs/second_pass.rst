Runs slice-r2 and top-r2: routed slice, top with band regions
=============================================================

Run slice-r2 is the slice's detailed route, fill and GDS from the global-route database of run
slice-r1, at 8 threads. Run top-r2 rebuilds the top from synthesis on the slice's views after
its tree (``SLICE_VIEW_STAGE=cts``), at 6 and 7 threads, while the slice was routing.

Top reset registers
-------------------

The top's RTL has one reset register for each region (north, centre, south) and one for each
slice. Synthesis had merged all of them, and the eight ``seq_clear`` registers, into one flop
(``rst_centre``) that drove every reset in the block. In a trial placement the paths from it to
the north band missed by 340 ps. The outputs of ``ni_top_reset`` are now declared ``keep``, and
synthesis splits registers that drive kept wires into bits and marks them before ``opt_merge``,
so the top has 19 reset registers. The slice's netlist came out byte-identical with the new
script. Bench 16 of 16 items.

Band regions
------------

In run top-r1 the placer put the eject staging FIFO and the steering register at the centroid of
the eight slices, so the router buses ran down half the spine beside the two flit buses, and the
spine's cuts between the slice rows carried about 1,000 vertical wires (guides counted across
y = 250 and 413 um). Global placement now holds ``u_eject``, the steering and router port
registers and the north reset register in an inclusive region over the north band, and the ring
node and synchronizers in one over the south band. The regions are removed before legalization,
which treats them as fences (2,652 cells, the port buffers under the north pins among them, found
no site, ``DPL-0036``). The region placement diverges near iteration 300 and the placer reverts to
its snapshot at overflow 0.249.

Clock tree
----------

The tree builder had clustered the slice clock pins in fours over up to 320 um, so one leaf
drove 101 fF and the farthest slice pin saw a 420 ps slew. Each row's two pins, which face each
other across the spine, now share a leaf (``-macro_clustering_size 2``); the slew at the far pin
fell to 164 ps (trial on the top-r1 placement). A cluster size of 1 crashes the tree builder
(signal 11 in ``writeClockNetsToDb``). In run top-r2 the nearest slice pin is still 405.9 ps from
the block pin at SS (budget 280 ps), the register tree gets 113 delay buffers to match the
slices' internal 245 to 351 ps, and the latest top flop is at 1,137.1 ps, so R11 is not met
(``report_clock_latency`` on the tree with placement parasitics).

Results of run top-r2 at global route
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-r1
     - top-r2
   * - global-route overflow after 3 iterations
     - 5,973 (4,885 on M6), along the spine between slice rows 1 and 3
     - 13,222 (6,902 on M6), all at y above 600 um and x from 150 to 190 um
   * - global-route time
     - 36 min
     - 3 min
   * - setup WNS at SS
     - -515.6 ps
     - -605.3 ps
   * - hold WNS at FF
     - -65.7 ps
     - -90.4 ps

The regions cleared the middle of the spine. The overflow now sits where the spine meets the
north band. The band itself is 40 to 75% full near its centre, and the spine's top 50 um is half
full of repair buffers. Thirty overflow iterations on the same database did not converge; the
router began a second round of 30 after 61 minutes and was stopped.

The worst setup paths run from the staging FIFO's read pointer through the steering decision to
the steering register, about 1.1 ns of logic at SS (45 cells, half of them repair buffers) with
170 ps of clock skew against it. This is a logic depth fault of the eject steering, not a wire
fault, and needs a pipeline stage in the RTL.

Detailed routing
----------------

The slice routed clean in 2 h 35 min at 8 threads (violations over the iterations: 28,686,
5,550, 3,920, 337, 109, 62, 15, 14, 14, then 0 at the end of the search). Its final database
gives -55.2 ps of setup at SS (TNS -2,888.3 ps) and -1.4 ps of hold at FF with the flow's own
extraction, against -78.8 ps at global route.

The top's router was held to six iterations (``DR_END_ITER`` 5, iterations 0 to 5): 25,240,
9,629, 9,322, 5,336, 5,002 and 4,727 violations, 1 h 48 min at 7 threads, 14.9 GB at its peak.
All but 50 of the 4,727 lie at x from 160 to 180 um and y above 600 um, the hotspot of the
global route. By type: 1,918 shorts, 1,380 end-of-line keep-outs, 509 metal spacing, 491 cut
spacing, 311 end-of-line spacing, 104 cut shorts. By layer: M7 1,169, M6 873, M3 851, M5 601,
M4 415, V6 356.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r2
     - top-r2
   * - detailed-route violations
     - 0
     - 4,727
   * - detailed-route time
     - 2 h 35 min, 8 threads
     - 1 h 48 min, 7 threads
   * - cells (taps and fill aside)
     - 55,739
     -
   * - cell area
     - 9,194.9 um\ :sup:`2` and 110.3 of taps, 1,732.2 of macros, 46.3% of the core
     -

Sign-off
--------

``signoff run`` ran on each level in every mode and check group, with ``--record`` (figures in
``runs/signoff.csv``). The slice's run took 17.5 minutes at 8 cores; the top's took 40 minutes
at 14 cores, 2,387 s of it in DRC.

.. list-table::
   :header-rows: 1

   * - check
     - ni_slice (slice-r2)
     - ni_top (top-r2)
   * - slack
     - setup -56.9 ps at SS (249 of 27,943 endpoints), hold -1.4 ps at FF (3)
     - setup -672.4 ps at SS (2,243 of 10,852), hold -61.5 ps at SS and -55.1 ps at FF
   * - electrical
     - 78 pins over the 320 ps slew limit
     - 69 pins over the slew limit, 6 over the capacitance limit
   * - clocks
     - port skew 70.2 ps at SS against 44.4 ps
     - port skew 115.4 ps at SS, clock slew 132.4 ps at TT against 60 ps
   * - IR drop
     - 0.62% on VDD, 0.61% on VSS (limit 0.7%)
     - 7.41% on VDD, 13.73% on VSS (limit 2.3%)
   * - routing, LVS
     - 0 router violations, LVS passed
     - the router's violations and 124 shorts
   * - DRC
     - passed (0 judged markers, on 52 of 256 windows)
     - 20 rules fail, 2,474 markers on M4 to M7 alone, at the router's hotspot
   * - power on the workload
     - 50.09 mW at TT
     - 419.5 mW at TT, each slice counted at its own 50.09 mW
   * - structure
     - tied-low address bits and unread reserved bits not yet listed; listed since
     - passed
   * - crossings
     - passed
     - 213 unlisted crossings; listed since (``--only crossings`` passes 9 of 9)
   * - mutants
     - 25 of 30; 26 of 30 and 19 of 20 after the new bench checks (``--only mutants``)
     - passed

Own checks
----------

``make scan-shift scan-shift-bad`` on both final netlists: every chain shifts (slice 2 chains of
6,856 flops; top 19 chains, 113,591 flops in all, none off a chain), and the rewired scan input
and the scan enable tied low each fail as they must, 7 min 39 s. Flat timing across both
netlists with each slice's SPEF by instance (``make figures``): -672.4 ps of setup at SS in
functional mode (4,570 endpoints), -95.7 ps of hold at FF, and +454.5 ps of setup in shift mode. Flat insertion and skew at SS (``make clock-tree``): ``clk`` 1,113.0 ps of insertion and
294.6 ps of skew, 540.8 ps from the block pin to the slice pins and up to 374.5 ps inside a
slice, against 590, 100, 280 and 250 ps; the script fails on the 18 broken budgets, as it must.
``ring_clk`` 169.0 ps and 15.6 ps. At TT ``clk`` has 880.0 ps and 236.1 ps, at FF 747.3 ps and
204.2 ps. ``make figures`` took 28 min 23 s (flat timing and clock tree) and stopped at the broken
clock budgets, so ``make vt-share partitions`` was run on its own. SLVT share 0.00% of cells at both levels
(``make vt-share``). Partitions (``make partitions``): slice utilization 46.30%, the top's
cells 16.69% of its free area, spine 11.688 um and channels 10.800 um wide.
``make figures-bad`` (13 min 17 s): all ten bad inputs fail as they must, among them a missing
SPEF, a broken link, too few annotated nets, a strict run on negative slack, an insertion cap of
1 ps and a spine widened to 16.688 um.
