Third pass: outline, port registers and the slice's route (run slice-r3)
=========================================================================

The slice was synthesized again with its core address ports narrowed to bits 27:4 and laid out
in the outline of the specification (155.52 x 146.88 um die), with the clock-gate copies and
leaves of eight sinks of run slice-t1 (``runs/clock_trees.rst``). Each port buffer now stands at
its pin after global placement.

Port registers
--------------

The first global route of this outline (run slice-r3a) met setup within 36.1 ps at SS but missed
hold by 59.4 ps at FF on the eject input registers::

   Startpoint: ej_flit[33] (input port clocked by clk)
   Endpoint: ej_flit_q[33]$_DFF_P_
      358.5 ^ ej_flit_q[33]$_DFF_P_/CLK      (FF)
     -55.4   slack (VIOLATED)                 (one-corner session, same database)

The register stood at x = 25 um, 130 um from its pin on the spine edge, on a leaf that also
clocks the descriptor port registers on the far side of the slice. The placer had pulled it
towards the frame FIFOs that it feeds. Global placement now puts every register that alone
takes an input buffer's output, or alone drives an output buffer, beside that buffer (270
registers), before legalization.

.. list-table:: Global route at SS and FF (ps)
   :header-rows: 1

   * - run
     - setup WNS at SS
     - hold WNS at FF
     - overflow
   * - slice-r3a, port registers where the placer put them
     - -36.1
     - -59.4
     - 0
   * - slice-r3, port registers beside their buffers
     - -21.9
     - 4.6
     - 0

The worst setup path of run slice-r3 runs from ``reg_req_valid`` to the register port's write
data registers. The detailed route of run slice-r3 was started from this database with 10
threads.

The top's north end (run top-r3)
--------------------------------

The top was built on the slice's views after its tree (run slice-r3, LEF of the new outline) with
the revised north end: a 31.32 um north band and a 9.72 um south band in a 331.344 x 663.12 um
block, the inject pins spread over the west column and the eject pins over the east column, the
inject output register and router credit inputs in the band's west part, the eject input
register, staging FIFOs and head registers in its east part, and each column's steering copy in
a 40 um region at the head of the spine beside its column. Placement showed no cell cluster at
the spine's north end any more (``runs/ni_top_placed.png``).

Two faults of the first attempts:

* Repair put 746 long-wire buffers over the slices, where there are no rows, and legalization
  stopped (DPL-0036, ``wire`` buffers on the nets from the north band to the spine). Legalization
  at the top may now move a cell up to 3000 sites and 600 rows (``DPL_MAX_DISPLACEMENT``), so such
  buffers land in the spine, the channels and the bands.
* The router's pin access stopped with signal 11 in
  ``TopLayerBTermHandler::stackVias``, and global routing with GRT-0042 ("Pin
  core0_mrd_req_addr[0] does not have geometries in a valid routing layer"). The 64 core address
  ports that the top now ties low had no slice pin to face and were never placed. They now stand
  in the free 2 um at the north end of each slice's edge.

With the pins placed, pin access and global routing ran (run top-r3, H-tree of run top-t2, band
regions as above). The global route did not converge: after five rounds of ten rip-up iterations
(52 minutes at 4 threads) it was still disabling the non-default rules of clock nets at the
spine's north end (``clktree_root_out``, ``clktree_trunk1_out``, the north band's tap) to reduce
congestion, and the run was stopped. A global route of the same database without rip-up
iterations (``global_route -congestion_iterations 0``) reads 36,237 gcells of overflow, 19,295
horizontal and 16,942 vertical. By 40 um bins:

* about 14,000 in the north band between x = 200 and 240 um, where the staging FIFOs and head
  registers crowd the west end of the band's east part, next to the steering copies;
* about 20,000 along the spine from y = 120 to 600 um, where the inject OR chain and the two eject
  buses (one from each steering copy) run side by side with the register bus and the slice pins.

So the north end is still not routable. The band's east part needs its FIFO columns spread under
the eject pins, and the eject buses need to leave the spine for M7 over the slices' inner parts,
as the plan has them; the global router did not take that route by itself.

After the tree and its repair the flow's worst setup slack was -955.8 ps at SS. It is a scan link,
timed because the flow leaves ``scan_en`` free: ``scan_in[16]``'s port buffer in the south band
drives 129 fF straight to the first flop of its chain, ``rt_inj_flit[88]`` in the north band,
with a 3.4 ns slew and 1,140 ps of wire. The top's chains are still stitched in 4 um strips over
the whole height; they need stitching by region, starting and ending at the scan ports.

Scan links at the top
---------------------

The top's chains are now ordered by region (south band west to east, spine and channels by
height, north band in 4 um strips) before they are cut into chains. On the placed top of run
top-r3, counted from flop to flop through any buffers between them:

.. list-table::
   :header-rows: 1

   * - order
     - links
     - over 50 um
     - longest
   * - strips over the whole height
     - 4,333
     - 9
     - 625.5 um (``u_ring_node.result_rdata[30]`` to ``ej_flit_east[86]``)
   * - by region
     - 4,333
     - 2
     - 101.6 um (``u_merge.north_flit[2]`` to ``rt_inj_flit[39]``)

The links from the scan ports in the south band to a chain's first flop, and from its last flop
back, are not counted here.

Congestion of the placed top
----------------------------

A global route of the placed top (run top-r3 with the region scan order, before the tree) without
rip-up iterations reads 30,336 gcells of overflow: 11,217 in the north band, nearly all between
x = 200 and 240 um, and 17,952 along the spine below it. The spine's overflow sits in the bins of
the three channels (y = 160 to 200, 320 to 360 and 480 to 520 um: 3,152, 2,250 and 2,762) and at
the head of the spine (y = 520 to 600 um), where the buses meet the horizontal traffic of the
channels and the slices' spine pins. The channel crossings are one column of gcells at
x = 160.2 um, the spine's first column beside the west slices, with a vertical capacity of 30
and up to 65 nets each, every one of them a net that repair created when it buffered long
wires, and whose buffers legalization stacked into that column. Which long nets they belong to
was not traced. So the spine again holds a wall of repair buffers; the long nets need planned
repeater places across the spine and the channels.
Placement with ``-routability_driven`` added (run top-t3,
``TOP_PLACE_ARGS``) gave a byte-identical congestion report: its congestion pass never started.

Detailed route of the slice (run slice-r3)
------------------------------------------

The slice's detailed route ran from the global route above at 10 threads, alongside the top's runs
and the function checks, so its times are not comparable with run slice-r2's. The violation counts
it reported, against run slice-r2's:

.. list-table::
   :header-rows: 1

   * - run
     - violations reported, iteration by iteration
   * - slice-r2
     - 28,686, 5,550, 3,920, 337, 109, 62, 15, 14, 14, 0
   * - slice-r3
     - 31,843, 6,473, 5,279, 908, 407, 202, 157, 74, 56, 37, 9, 5, 5, 0 (12,111 s)

Its netlist predates eager admission, so this layout cannot be the signed-off slice; the next
slice run starts from the eager RTL.

ECO stage on run slice-r3
-------------------------

The ECO stage read its own extraction into every corner and found setup at -43.2 ps at SS, hold at
-2.4 ps at FF, 30 slew violations and 52 hold endpoints. Repair added 91 cells (11 of them hold
buffers) and 152 nets were to be routed again. The router's first pass then reported 0
violations at 10% and 20% of the block and 970,847 at 30%, and the stage was stopped: the
incremental route had not left the rest of the routing in place. So the stage does not work yet,
and the final stage of this run was made from the routed database unchanged (the file the final
stage reads was copied from it by hand). The sign-off figures below are therefore without ECO.

Sign-off of run slice-r3
------------------------

``signoff run --record`` on run slice-r3 (from a checkout of commit e96463d, the layout's RTL and
flow; excerpt in ``runs/signoff_excerpts.txt``): SIGNOFF FAIL with 24 groups passed, DRC, LVS,
routing, IR drop (0.63% against 0.7%), equivalence, the gate-level bench, mutants, power
(50.78 mW at TT) and the die-area goal (22,842.8 um2) among them.

.. list-table:: Misses against run slice-r2
   :header-rows: 1

   * - item
     - slice-r2
     - slice-r3
   * - setup at SS
     - -56.9 ps, 249 endpoints, at the write port's clock-gate enable
     - -43.2 ps, 331 endpoints, message table to ``notify_data``
   * - output budget at SS
     - met
     - -8.7 ps, 3 outputs (``inj_flit``)
   * - hold at FF
     - -1.4 ps, 3 endpoints
     - -2.4 ps, 17 endpoints
   * - slew over 320 ps at SS
     - 78 pins
     - 187 pins, worst 355.6 ps
   * - port skew at SS
     - 70.2 ps, 75 of 1,033 over
     - 53.9 ps, 4 of 1,035 over

The write port's enable is no longer among the worst paths, and the port registers stand close to
their mean. The remaining misses are the ones the ECO stage is for, and that stage does not work
yet (above).
