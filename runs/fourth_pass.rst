Fourth pass: the eager slice, the ECO stage and the top's spine
================================================================

Slice on the eager RTL (run slice-r4)
-------------------------------------

Run slice-r4 is the first layout of the slice with eager single-packet admission (RTL at
``f28a616``, flow at ``c061bae``). Global-route repair now works with margins taken from what
routing added on run slice-r3: slew 15% and capacitance 10% for ``repair_design``, 25 ps for setup
and 12 ps for hold (slice-r3 read 355.6 ps of slew against 320 after extraction, and hold 7 ps and
setup 21 ps worse at sign-off than on its global routes).

.. list-table:: After global-route repair, at SS and FF (flow's estimate)
   :header-rows: 1

   * - run
     - setup WNS
     - hold WNS
     - slew buffers
     - hold buffers
   * - slice-r3
     - -21.9 ps
     - +4.6 ps
     - 155 in 80 nets
     - 295
   * - slice-r4
     - -132.0 ps
     - +11.6 ps
     - 349 in 182 nets
     - 965

The setup miss is new with eager admission. Its worst endpoints are clock-gate enables in the
admission unit, grouped from the 2,000 worst paths:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ps)
     - endpoint
   * - 27
     - -132.0
     - ``u_rx.u_admit.u_pipe_gate`` copies, ``ENA``
   * - 6
     - -112.1
     - ``u_rx.u_admit.u_request_queue`` entry gates, ``ENA``
   * - 38
     - -63.5
     - ``u_regs.req_*`` from ``reg_req_valid``
   * - 5
     - -23.0 to -15.7
     - admission counters and the request queue's pointer

The pipeline gate's path runs from ``u_rx.end_vc`` through the request decode, the candidate
multiplexer and the channel and key compares of ``request_blocked`` (about 790 ps of logic at SS),
and the gate's clock arrives 133 ps before the launching register's (203.5 against 336.9 ps), since
the gate sits a gated subtree ahead of its registers. The detailed route of run slice-r4 went on,
since its figures for everything but this path still decide the ECO stage and the slice's views.
It was ended by the kernel's out-of-memory killer 74 minutes in, in its second iteration (32,778
violations after the first, 18,980 at 70% of the second, 26 GB), when a trial compile of the
bench's largest C++ file with clang++ grew to about 26 GB beside it. Since then every process but the detailed route
is marked to be killed first.

Pipeline gate enable
~~~~~~~~~~~~~~~~~~~~

The gate's enable was ``take_command || take_request || (|stage_valid[3:0]) || rst``. A blocked
command or request always has an op in stages 0 to 3, since every blocking term needs a valid
stage, so the enable can leave the compares out:
``command_pending || (candidate_valid && reply_room) || (|stage_valid[3:0]) || rst``. The two are
equal in every state, reachable or not: ``make formal-admit-enable`` proves it with Yosys ``sat``
with every register cut into a free input, and ``make formal-admit-enable-bad`` (the reply-room
term left out) gives a counterexample. The request queue's entry gates take ``queue_push``, a real
load condition, and are not changed. This RTL change is after freeze, for the reason above, and
is in no layout yet.

Admission timing at global route (run slice-t8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run slice-t8 is run slice-r4's flow from synthesis with two RTL changes: the pipeline gate's
enable above, and the request queue's entries loading through an enable on the free clock instead
of clock gates (a parameter of the FIFO, since then replaced, see below). Synthesis: 50,945 cells
and 9,102.2 um2 (50,622 and 9,071.2 um2 before), 144 clock gates. At global route, 3 threads:

.. list-table:: Worst setup endpoints at SS after global-route repair, grouped
   :header-rows: 1

   * - endpoints
     - slice-r4 (ps)
     - slice-t8 (ps)
   * - ``u_admit.u_pipe_gate`` copies
     - -132.0
     - better than -30
   * - request queue entries (gate enables in slice-r4, data enables in slice-t8)
     - -112.1
     - -92.8
   * - ``u_regs.req_*`` from ``reg_req_valid``
     - -63.5
     - -79.3
   * - ``u_send.u_queue`` skid gate
     - not among the worst
     - -72.4
   * - admission counters and queue pointer
     - -23.0 to -15.7
     - -68.0 to -58.5
   * - inject FIFO entry gates
     - -11.4
     - -57.9
   * - whole slice
     - -132.0 (hold +11.6)
     - -92.8 (hold +2.2)

The pipeline gate left the worst paths. The request queue's load still waits for the push, which
depends on the blocking compares. The other groups moved by 15 to 45 ps between the two
placements, which was not traced.
The queue now loads the entry at its write pointer on every request, pushed or not: that slot is
always free when a request comes, since a request never meets a full queue (an assertion of the
admission unit, checked in every bench run). The FIFO parameter was taken out again, and the
queue is written out in the admission unit.

SLVT for repair, and the register port (runs slice-t9 and slice-t10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow had never read the kit's SLVT libraries, so repair could only size within LVT and RVT.
Run slice-t9 is run slice-t8 with the request queue written out as above and SLVT libraries read
for placement and repair (synthesis still maps to LVT and RVT). After the tree 2,125 of about
60,500 cells were SLVT. Worst setup at SS after repair:

.. list-table::
   :header-rows: 1

   * - run
     - after the tree
     - after global-route repair
     - failing endpoints after global-route repair
   * - slice-r4
     - -140.3 ps
     - -130.5 ps
     - 890
   * - slice-t8
     - -84.6 ps
     - -92.0 ps
     - 2,057
   * - slice-t9
     - -46.4 ps
     - -26.8 ps
     - 125

Hold at FF after repair was +7.4 ps. Of the 125 failing endpoints, the 2,000 worst paths give
the register port's request data and address registers (``u_regs.req_wdata_q`` -26.9 ps, 20
endpoints, ``u_regs.req_addr_q`` -16.1 ps, 8) and then only ``ej_flit_q``, ``skid_data``,
``req_write_q`` and ``mrd_req_addr`` between -3.0 and -0.4 ps. The request registers load under
``reg_req_valid``, which arrives 600 ps into the cycle from the top. Every use of those registers is qualified by the registered valid, so they now load
every cycle (run slice-t10).

Run slice-t10 is run slice-t9 with that change (RTL and flow as at ``4c29212``). After
global-route repair setup reads -3.6 ps at SS (78 endpoints, -6.1 ps in all, worst at the write
port's clock-gate enable), the nearest the slice has come. Hold, however, reads -19.3 ps at FF:
hold repair started from -90.1 ps (1,408 endpoints), inserted 16 buffers and stopped
(RSZ-0064). Its worst path runs from ``dsc_cpl_ready`` to the ``dsc_cpl_data`` port registers,
whose clock arrives 322.7 ps after the edge at FF against the port's reference of 171.3 ps. In
run slice-t9 hold repair started from -21.7 ps and ended at +6.7 ps with 1,623 buffers. Why the
tree of run slice-t10 put those port registers 150 ps late was not traced.

Clock-gate copies per 8 registers (run slice-t7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To put each gate at the depth of the free leaves, run slice-t7 built the tree from run slice-r4's
placement with a copy of each gate for every 8 registers (``GATE_GROUP=8``). It made 1,389 copies,
and before repair the worst setup slack after the tree was -1,089.6 ps with 6,017 endpoints failing
(the admission gate's copy 56 first). The trial was stopped; copies per 24 stay.

The ECO stage
-------------

The router's pass that stopped the ECO stage of run slice-r3 at 970,847 violations was read in the
router's own source: the detailed router finds nets that already have wires, and then runs its
first three iterations in an incremental mode that leaves those nets alone. It still builds
workers over the whole block, assigns tracks from every guide in the database, and checks every
region. Two trials on run slice-r3's routed database:

* the routed database alone, routed again (4 threads): 0 violations at 10% and 20% of the block,
  with the router at 8.4 GB and 17.2 GB. The run was then ended by the kernel's out-of-memory
  killer, beside the detailed route of run slice-r4;
* the ECO stage with the guides of every net but the 152 rerouted ones cleared (3 threads):
  0 violations at 10%, the router at 17.7 GB after 36 minutes; stopped, since it endangered the
  detailed route of run slice-r4.

So on this machine the incremental pass needs more memory than is left beside a detailed route,
and about as long as a first routing iteration. The ECO stage now writes its reports (worst paths
at SS and FF, slew and capacitance violators on the extracted routed database) and passes the
routed database on unchanged. ``ECO_ROUTE=1`` keeps the repair and reroute for a machine with
room for it. The cause of the 970,847 violations was not found.

The top's spine (runs top-t4 to top-t5)
---------------------------------------

All trials are on the eager RTL and on run slice-r3's views after its tree (LEF as the routed
slice's), judged by a global route of the placed top without rip-up (``make top-congestion
CONGESTION_ITERATIONS=0``), the same measure that read 30,336 gcells on run top-r3.

.. list-table:: Global route of the placed top without rip-up
   :header-rows: 1

   * - run
     - change
     - overflow (gcells)
     - where
   * - top-r3
     - north end of the third pass
     - 30,336
     - north band x 200 to 240 um (11,217), spine (17,952)
   * - top-t4a
     - eject FIFO in 8 columns under the eject pins, slew bound 250 ps (was 120)
     - 45,383
     - spine only, y 120 to 640 um; the band is clean
   * - top-t4b
     - planned eject repeaters in the channels (each bit's three repeaters drove one slice pin
       each, since the chain was not joined)
     - 26,365
     - spine, y 480 to 600 um (15,755)
   * - top-t5
     - eject repeaters chained; merge registers in the west channels; south merge output with
       two repeaters 118 to 150 um from the spine
     - 44,825
     - west edge x 0 to 40 um, y 320 to 480 um, over the slices' outer part
   * - top-t6
     - merge registers and south merge repeaters over the slices' inner part
     - 17,944
     - spine head, y 520 to 600 um (7,551)
   * - top-t7
     - north merge register beside the west steering copy, south merge register between rows 1
       and 2 with one repeater
     - 12,964
     - spine head, y 520 to 600 um (6,945)

In run top-r3 a bit of the west eject bus (``ej_flit_west[5]``) had ten slew buffers about 53 um
apart, all at x = 160.5 um, the spine's first column. The columns took the FIFO's crowding out of
the band. The planned repeaters (one ``BUFx8`` for each bit in each channel, 48 side by side at
1.08 um and three rows deep, 2 to 55 um from the spine) give each slice pin its own segment, and
the merge registers moved out of the spine to where their inputs are: the slices' inject pins sit
in the top third of their spine edge (``inj_flit`` at y = 97.7 to 142.0 um in the slice), the
eject pins in the bottom half (7.8 to 70.7 um).

What is left at the spine's head in run top-t7: 775 slew buffers and 655 gates. The buffers hang
mostly from the steering copies' output inverters (``INVx3`` at y = 630 um), on the first segment
of each eject bit to slice 0's pin and the first repeater; placement estimated those wires with
the platform's average resistance of M2 to M7 (32 ohm/um), while across the slices only M6 and
M7 (12 ohm/um) are free.

Run top-t8 estimates the top's signal wires on M6 and M7 at placement (``PLACE_WIRE_LAYERS``);
repair at global route still uses the routed layers. Placement repair then inserted 2,557 buffers
in 824 nets (3,901 in 1,477 in run top-t7) and placement met setup (+0.2 ps at SS, -231.8 ps in
run top-t4a). Without rip-up it reads 15,917 gcells: the spine head halved (3,808 at y = 520 to
600 um), while horizontal overflow on M6 doubled (7,016) in the channels beside the spine, where
each eject repeater's output turns to its slice pin.

The same placement of run top-t8, routed globally with rip-up (``make top-congestion``, 30
iterations allowed, 4 threads), finishes with no overflow on any layer after 12 iterations in
4 min 21 s: 677,175 um of wire, M7 at 13.6% and M3 at 20.6% of their capacity. Run top-r3's
placement had not converged after five rounds of ten iterations. This is the first placement of
the top whose global route converges; its picture is ``runs/ni_top_placed.png``.

The top through its tree and global route (run top-t8)
------------------------------------------------------

From run top-t8's placement the top was taken through the flow's tree stage (own H-tree, taps
balanced to the slice's clock report of run slice-r3) and its global-route stage with repair (10
rip-up iterations allowed, 4 threads, 1,033 s). The global route ends with no overflow on any
layer after repair (M7 at 10.9%, M3 at 20.7% of capacity). Repair inserted 213 slew buffers in
144 nets, 103 setup buffers and 7 hold buffers. The flow's estimate after it:

* setup -170.5 ps at SS, 1,112 endpoints, worst at the eject unit's slice credit counters
  (``u_eject.g_slice[7].g_vc[1].count``);
* hold -49.3 ps at FF at slice input pins (``u_slice7/dsc_cpl_ready``), which repair left, so
  these hold paths run from the block's core ports straight to the slices' port registers.

Its detailed route (5 threads, ``DR_END_ITER=30``) converged with no violations after 11
iterations, 6,616 s in all, 15.5 GB at its peak:

.. list-table::
   :header-rows: 1

   * - run
     - violations, iteration by iteration
   * - top-r2
     - 4,727 after six iterations (stopped), 13,222 gcells of overflow under it
   * - top-t8
     - 19,125, 4,422, 3,235, 343, 131, 88, 34, 34, 2, 1, 1, 0

The ECO stage (reports only) read the routed top on its own extraction: setup -362.7 ps at SS,
hold -161.4 ps at FF and 229 pins over the 320 ps slew limit at SS (worst 449.5 ps). The worst
hold paths run from the core ports (``core7_dsc_cpl_ready``) into the slices' input pins, the
same paths that repair left at -49.3 ps on global routes. The final stage and the GDS were made
from the routed database (fill, extraction, merge with run slice-r3's GDS).

This is the first top routed clean. It stands on run slice-r3's views after its tree, whose
pins and blockages are those of the routed slice, so the top has to be rebuilt on the routed
eager slice's views for sign-off, and its timing and hold are still those of the flow's estimate
above.

Sign-off groups on run top-t8
-----------------------------

The routed top of run top-t8 was put where the sign-off configuration reads it, and the command
was run on some groups only (``signoff run signoff/ni_top.toml -D slice_views=cts --only
lock,routing,lvs,ir,grid,antenna,macros,parasitics`` and ``--only drc`` apart), since the slice
under it is run slice-r3's and no full run could pass:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - grid, macros, parasitics, lock
     - pass (grid 7 of 7, the new straps of the spine, channels and bands connect)
   * - LVS
     - 6 of 8: the 124 shorts of run top-r2 are gone; 12 wires, vias or pins of the database are
       missing from the GDS (M2 and M5, first at 98.616, 315.945 um)
   * - routing
     - 5 of 19: Min_Area on M2 17,755, M4 3,616, M3 1,825; Corner_Spacing on M3 1,983, M4 1,479,
       M2 343, M5 281 and a few on M6 and M7; the first of each in the spine at x = 160 to 163 um,
       although the router itself ended with none
   * - IR
     - the bump sources of the configuration lay on the old grid's M9 straps; printed again from
       the new grid with ``scripts/bump_sources.tcl``, the drop reads 14.77% on VDD (103 mV) and
       24.36% on VSS (171 mV) against 2.3%, both in the north band's west part at y = 631 um
       (the inject register and the band's clock tap), worse than run top-r2 (7.41% and 13.73%)
   * - DRC
     - started apart, not finished when this record was written

Why the sign-off check finds routing violations that the router does not was not traced; the
slice's routing passed the same check in run slice-r3. Nor was the drop map read: the grid of the
north band's west part has to be looked at before the next top run.
