Fifth pass: the routed database kept whole, the top's grid edges and clock taps
===============================================================================

Extraction rewrote the routed database
--------------------------------------

Run top-t8 routed with 0 router violations, yet the sign-off routing check found 17,755 Min_Area
markers on M2, thousands of Corner_Spacing markers and shorts, and LVS missed 12 wires. The ECO
stage, in its report-only form, had run ``extract_parasitics`` and then saved the database that the
final stage reads. Extraction rewrites the wires that it reads (the router's patches and via
encodings are lost). We checked one 5 x 8 um box of the spine with ``drt::check_drc``:

.. list-table::
   :header-rows: 1

   * - database of run top-t8
     - markers in the box
   * - routed (detailed route's output)
     - 0
   * - ECO stage's output
     - 5,813 (3,241 shorts, 1,303 rect-only, 608 min area, 260 spacing)
   * - final stage's output
     - 5,813

Extraction now runs in a session of its own (``extract.tcl``), which writes only the SPEF, and the
report-only ECO stage copies the routed database on. Run top-t8b is top-t8's routed database taken
through the new extraction, ECO and final stages and the GDS. Its sign-off routing check passes
every rule item and LVS passes every item; the only misses were the pending rows for these two
groups, which are removed. The ECO trials of the fourth pass (970,847 violations at 30% on run
slice-r3's routed database, and the memory figures) read a database extracted in the same session,
so they do not describe the incremental route of an intact database, which has not been tried
again.

Top grid at the slices' edges
-----------------------------

Run top-t8's sign-off IR put its worst drop (103 mV on VDD, 171 mV on VSS) in the two cell rows
just above the top row of slices, at y = 631 um. Read in 20 x 10 um tiles, the drop map is flat
(1 to 7 mV) everywhere in the band but that strip, where it rises from the die edge and the spine
towards x = 100 um. The top's straps kept 0.54 um from every slice edge, while the first cell row
starts 0.27 um above a slice (the tap halo), so those rows' rails had no strap over them and were
fed only from their ends. The straps now keep 0.135 um from the slices' north and south edges; the
lowest M5 strap in the band's west part starts at 630.967 um, under the first rail (630.99 um).

The same run's DRC (sampled windows) failed V8.S.1-2 about 100,000 times and M7.W.2 612 times. Both
come from the stack that joins the slices' M6 straps to the M9 straps: its cuts stood 0.078 um
apart on every level (V8 needs 57 nm between 40 nm cuts) and its M7 landing took the full 1.536 um
of the crossing. The stack now has a cut pitch of 0.114 um and at most three columns, which gives
a 0.516 um landing (checked on a trial grid from run top-t8's floorplan). Its other DRC rules
(V1.M2.EN.2 15,219, M3.S.6 1,529, M2.S.6 318, V1.S.3 7) lay where the routing check had found the
lost patches; they have not been measured on a layout made with the new extraction stage yet.

Top clock taps
--------------

Run top-t8's routed top read hold -161.4 ps at FF from the core ports into the slices' inputs
(``core7_dsc_cpl_ready`` into ``u_slice7``). The ports count from the mean arrival at the top's
registers, and the slices' inputs need their own tree's delay below the pin. The taps were
balanced to the slices at SS, but hung from the root and the half branches, so their delay was
nearly all in cells (16 delay buffers for the north band), while the slice pins sit behind the
trunk's long wires. At FF the cells shrink more than the wires, and the top's registers came about
100 ps early. Each tap now hangs from the row leaf that drives the nearest slice pins.

.. list-table:: After the tree, before hold repair, at FF (flow's estimate)
   :header-rows: 1

   * - run
     - hold endpoints
     - worst
     - hold buffers
     - after repair
   * - top-t8 (taps from root and branches)
     - 2,178
     - -124.7 ps
     - 6,038
     - -56.7 ps
   * - top-r5 (taps from the row leaves)
     - 630
     - -68.7 ps
     - 1,137
     - +5.0 ps

A first try of run top-r5 with the old taps stopped in hold repair (RSZ-0060, 7,314 buffers).

Slice clock wires (trial slice-t11)
-----------------------------------

Run slice-t10 read hold -19.3 ps at FF at global route, at the ``dsc_cpl_data`` registers, whose
clock came at 322.7 ps against the port reference of 171.3 ps. Their leaf buffer's input wire took
about 100 ps (a 120 fF net from ``clkbuf_5_8__f_clk_regs``): the tree builder assumes M5 wires, and
the global router had put that branch on M2 and M3. Trial slice-t11 is run slice-t10's tree routed
again with clock nets on M4 to M6 (``CLOCK_LAYERS``).

.. list-table:: After global-route repair (flow's estimate)
   :header-rows: 1

   * - run
     - setup WNS at SS
     - hold WNS at FF
   * - slice-t10 (clock on M2 to M6)
     - -3.6 ps
     - -19.3 ps
   * - slice-t11 (clock on M4 to M6)
     - -49.9 ps
     - +3.7 ps

Hold is met, but the write port's clock-gate copies now miss setup from ``mwr_ready`` (470 ps of
input budget, then a NOR2 with 108.6 ps of wire), since their clock now comes at 192 ps against
the port reference of 327 ps. The write port's register now loads under an enable instead of behind
a clock gate, and the slice's flow routes its clock nets on M4 to M6; run slice-r6 is the first run
from synthesis with both.

Slice from synthesis at commit 729634e (run slice-r6) and two trials
--------------------------------------------------------------------

Run slice-r6 is the first slice built from synthesis with the write port's load enable (commit
a021544), the port-register placement of commit 8f5a20b and clock nets on M4 to M6. It reached
global route with no overflow, but repair left -111.1 ps at SS, at ``mwr_strb[15]``:

* ``mwr_ready`` arrives 470 ps after the port reference (``inj_flit[59]``'s clock pin, 361.6 ps at
  SS), and reached the port register's D pins through four gates of enable logic, 42.8 ps of wire
  to them, and a fanout of about 180 selects strung as nine buffers (1,244.5 ps against a required
  1,136.4 ps);
* ``inj_flit[142]`` missed by 99.1 ps: its register, moved beside its pin with its inverter, took
  the pop select ``inj_pop_vc`` through 148 ps of wire and drove its D pin through 104 ps more;
* of the 400 worst endpoints, 128 were ``mwr_data``, 104 ``inj_flit``, 24 ``mwr_addr`` and 16
  ``mwr_strb``.

Two changes follow, each tried from the point where it enters:

* Placement (trial slice-t12, from global placement): an output register behind an inverter moves
  beside its pin only for a control output (a port of at most two bits, such as ``ej_credit``);
  a data bus's registers stay by the logic whose late select spans the whole bus. 315 port
  registers moved against 477.
* Write port (trial slice-t13, from synthesis with the placement change): ``mwr_ready`` only
  selects, in the last gate before each bit, between the register's next value when the core is
  ready and when it is not, both formed from early signals (``ni_late_select``, one AO22 cell a bit
  in synthesis, so that mapping neither restructures it nor infers a load enable around it).

.. list-table:: After global-route repair at SS and FF (flow's estimate)
   :header-rows: 1

   * - run
     - setup WNS at SS
     - worst setup endpoint
     - hold WNS at FF
   * - slice-r6
     - -111.1 ps
     - ``mwr_strb[15]``
     - +12.0 ps
   * - slice-t12 (placement rule)
     - -46.9 ps
     - ``mwr_data[125]``
     - +12.0 ps
   * - slice-t13 (placement rule and write port)
     - -19.0 ps
     - an inject FIFO entry's clock-gate enable
     - +12.0 ps

Trial slice-t13's global route is routed on as run slice-r7. Its clock report after the tree reads
300.8 ps mean and 385.2 ps max below the slice's clock pin at SS (run slice-r6: 302.7 and 387.7);
the port registers still spread by about 115 ps there (run slice-r6: 307.6 to 423.2 ps, mean
336.8 ps, against 44.4 ps either side of the mean), which the slice's tree does not balance yet.

Top on the new slice's views (trial top-t9)
-------------------------------------------

Trial top-t9 placed and routed the top globally on run slice-r6's views after its tree, with the
taps from the row leaves and ``ej_credit``'s register beside its pin. Global route had no overflow;
repair left -45.1 ps at SS, at ``u_slice5/mwr_ready`` (the slice's own write-port path, which sets
that pin's setup time in its view), against -147.0 ps at the eject credit counters in run top-r5,
and -4.7 ps of hold at FF at ``u_slice7/dsc_cpl_ready`` (top-r5: -12.3 ps). The top is now built
again on run slice-t13's views after its tree (run top-r7).

Run top-r7 on trial slice-t13's views after its tree: global route had no overflow; repair left
-32.8 ps of setup at SS at ``core7_dsc_post_ready`` (a core output that the slice drives, whose
clock-to-output in the slice's SS view grew from 558.7 ps in run slice-r6 to 589.9 ps) and -32.8 ps
of hold at FF from ``core7_dsc_cpl_ready`` into ``u_slice7`` (the slice's FF view asks 123.8 ps of
hold at that pin). Hold repair at global route took most of the stage's 3,555 s and stopped with
RSZ-0064 after 80 buffers. The taps balance the top's registers to the slices' at SS (686 to 697 ps
against a target of 697.7 ps); at FF the top's port reference comes at 372.4 ps while the slice
pins come at 284.9 ps and the slices' registers a further tree below, so the core ports into the
slices are about 30 ps short of hold at FF. That path is the one the ECO stage is for; it stays in
``signoff/pending`` with its figure until the stage repairs it.

Port registers late in the slice's tree
---------------------------------------

After the tree of trial slice-t13 (SS, flow's placement estimate) the port registers arrive from
213 ps (the inject port's clock-gate copies, which the clock report leaves out) to 421 ps; the last
30 are ``dsc_cpl_data`` registers on three leaves (``clknet_leaf_47/48/50_clk_regs``, 381 to 421 ps)
and the send queue's skid registers with ``dsc_post_ready`` (402 ps). ``dsc_cpl_data[30]``'s clock
passes ``clkbuf_5_8__f_clk_regs``, which drives 13 leaf buffers over 97 fF of wire; the slow edge
at its far end makes ``clkbuf_leaf_47_clk_regs`` take 102.5 ps against about 30 ps for a leaf
elsewhere. The ``dsc_cpl_data`` registers stand beside their pins at the core edge, away from the
rest of that branch, and the tree builder put no repeater on the long net. This is the same net
that missed hold in run slice-t10 (120 fF then). Not changed in this pass: the next slice tree
should give such nets repeaters (the tree builder's buffer distance) or a branch of their own.

Trial slice-t14 rebuilt trial slice-t13's tree with ``-distance_between_buffers 40`` added to the
tree builder's arguments. The port registers still spread from 301.1 to 416.5 ps at SS (115.3 ps,
against 303.0 to 420.9 ps without it), and hold repair after the tree stopped at -35.7 ps at a send
queue SRAM input where trial slice-t13 reached +5.0 ps. The setting is not taken.

Run slice-r7: the slice routed and signed off
---------------------------------------------

Trial slice-t13's global route went through detailed route (0 violations after 6 iterations,
7,138 s at 11 threads, peak 27 GB), extraction (57 s), the report-only ECO stage, the final stage
and the GDS. The flow's own extraction read -26.0 ps of setup at SS and -1.3 ps of hold at FF.
The clock report on the final layout reads 294.1 ps mean and 383.5 ps max below the pin at SS.

Sign-off (``signoff run signoff/ni_slice.toml -j 8 --record``, 1,445 s, at commit d6739be) passed
25 check groups, among them DRC, LVS, routing, IR (0.63%, 4.4 mV), equivalence, the gate-level
bench, mutants (96.7%, control 95.0%) and the die-area goal; setup and hold (slack) and the clock checks failed, and signal slew stayed open under its pending rows:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - worst
   * - setup at SS
     - -26.0 ps, 154 of 28,922 endpoints
     - the reset register ``rst`` to a message-table entry's clock-gate enable
   * - hold at FF (both modes)
     - -1.3 ps, 5 endpoints
     - ``u_rx.end_slot`` to an SRAM's write address
   * - port skew
     - 87.8 ps at SS, 73.7 at TT, 64.5 at FF (limit 44.4), 24 of 1,039 registers
     - ``dsc_cpl_data`` registers (see above)
   * - clock slew at TT
     - 96.4 ps (limit 60), 4 pins
     - a frame FIFO entry's registers
   * - signal slew
     - 47 pins at SS (worst 428.8 ps), 25 at TT, 29 at FF (limit 320 ps)
     - ``u_rx.u_admit.s1_bypass_entry[16]``; clock-gate scan enables

Against run slice-r3 (the last slice signed off, on the RTL before eager admission): setup -43.2 to
-26.0 ps, hold -2.4 to -1.3 ps, slew pins at SS 187 to 47, port skew 53.9 to 87.8 ps. The sign-off
row for the inject port's output setup had nothing left under it and is removed. Utilization is
52.3% of the core (9,760.2 um2 of cells and 1,732.2 um2 of macros).

ECO stage with repair and incremental route (trial slice-eco1)
--------------------------------------------------------------

The ECO stage was run with ``ECO_ROUTE=1`` on a copy of run slice-r7's routed database and its
extraction, the first time on an intact routed database. Repair found 5 slew violations (sign-off
counts 47 at SS on the same layout) and 15 hold endpoints on the flow's parasitics, added 17 cells
and rerouted 38 nets. The router's pass, with guides kept only on those 38 nets, visited the whole
block: 0 violations to 20%, 1,976 after the pass, 1,952 at 30% of the next iteration, with 26 GB in
use at 6 threads. A first attempt beside the top's detailed route and the slice's sign-off was
ended by the out-of-memory killer at 18 GB. The trial was stopped after 65 minutes without
converging; the stage stays report-only. Two things follow from it: the flow's repair sees far
fewer slew misses than sign-off, so its margin must grow before an ECO can close slew, and the
router's incremental pass disturbs nets that were not touched.

Run top-r7: the top routed on the slice's views after its tree
--------------------------------------------------------------

Run top-r7's detailed route (4 threads, 30 iterations, 7,526 s, 14 GB) went 18,201, 4,168 and
down to 6, where it stayed from iteration 26 to 30: six Rect Only markers on M4 at two places in
the spine (x = 159.9 and 171.4 um, y = 241.9 and 399.6 um). The flow's extraction after routing
read setup -92.8 ps at SS and hold -44.0 ps at FF, the latter at the core ports into the slices
(``core3_dsc_cpl_ready`` into ``u_slice3``). The final database and the GDS (with run slice-r7's
final GDS) were built from it.

Sign-off groups on run top-r7 (``signoff run signoff/ni_top.toml -j 6 --only`` every group but the
bench, coverage, mutants, gate-level bench, RTL, lock and DRC; 1,457 s, on run slice-r7's final
views) passed 13 groups, LVS among them (7 of 7, with run slice-r7's GDS merged in), and:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup at SS
     - -103.1 ps, 252 of 11,737 endpoints, ``ej_flit_east[109]`` into ``u_slice7``'s ``ej_flit[109]``
   * - hold at FF
     - -9.2 ps, 15 endpoints, an inject arbiter into a mirror register
   * - IR
     - 6.49% on VDD (45.4 mV) and 5.83% on VSS (40.8 mV), each at a slice's supply connection
   * - clocks
     - port skew 78.8 ps at SS (141 of 300); clock slew 154.1 ps at TT (10 pins)
   * - signal slew
     - 203 pins at SS (worst 473.9 ps), 62 at TT, 32 at FF
   * - routing
     - 6 Rect Only markers on M4, the router's last six
   * - structure
     - 64 constant outputs: the core address bits 3:0 that the top ties low; they are now listed
       as allowed constant outputs (``signoff run --only structure`` then passes, 7 of 7)

The goals group reported the bench figures as not measured, since the bench was left out of this
run. Against run top-t8 (the last top measured): IR 14.77% and 24.36% to 6.49% and 5.83%, the
routing check from 5 of 19 items to one rule's 6 markers, LVS from 6 of 8 to 7 of 7.
