Clock tree trials of the slice (runs slice-t0 to slice-t6)
==========================================================

The first full pass left the slice's registers 245 to 351 ps behind its clock pin at SS, against the
plan's 250 ps, and the write port's clock gate 176 ps ahead of its registers, which cost the
``mwr_ready`` enable path its setup (-56.9 ps, run slice-r2). We built the tree again from one
placement of the slice in its new outline (155.52 x 146.88 um, flow at ``fe561cf`` with the port
buffers moved to their pins), once for each setting below, and read each result with the flow's
clock report at SS (``flow/scripts/clock_report.tcl``, placement parasitics, clock wires on M5).
Latencies count from the clock edge at the driver of the slice's ``clk`` port, which adds about
35 to 44 ps that the top's tree replaces in the flat figures.

Where the time goes
-------------------

In the stock tree (run slice-t0) every gated register sits behind the clock gates' own tree, the
gate and a subtree of up to four buffers, and the tree builder then delays the free registers by
five buffers (about 110 ps) to match. The worst gated path of run slice-t1 reads::

   clk (in)                               44.3
   clkbuf_0_clk            BUFx12f        37.1
   clkbuf_1_0_0_clk        BUFx12f        34.6
   clkbuf_3_0_0_clk        BUFx12f        31.8
   clkbuf_4_0__f_clk       BUFx12f        38.3   8 loads, 66.2 fF, 82.8 ps slew
   clkbuf_leaf_2_clk       BUFx8          89.8
   u_icg_copy1/GCLK        ICGx1          41.1
   two buffers under the gate             53.0   373.7 ps at the register

A gate that clocks a whole FIFO entry (130 registers) needs its own subtree of three to four
buffers. Copying each gate for every 24 of its registers (``GATE_GROUP``), each copy placed at the
middle of its registers, cut that subtree to one or two buffers.

Trials
------

.. list-table:: After the tree and its repair, at SS (ps)
   :header-rows: 1

   * - run
     - settings
     - free registers, max
     - gated registers, max
     - all registers, spread
     - hold buffers
     - setup after repair
   * - slice-t0
     - stock (leaves clustered by capacity)
     - 419.4
     - 402.8
     - 129.4
     - 3,700
     - -62.6
   * - slice-t1
     - gates copied per 24 registers, leaves of at most 8, levels balanced
     - 381.9
     - 373.7
     - 83.4
     - 1,223
     - -55.8
   * - slice-t2
     - copies per 16, BUFx16f added
     - 396.7
     - 441.2
     - 134.2
     - 2,358
     - -85.9
   * - slice-t3
     - copies per 40, BUFx16f and BUFx24 added
     - 400.2
     - 453.0
     - 143.1
     - 1,873
     - -95.8
   * - slice-t4
     - copies per 24, leaf diameter 40 um, BUFx16f and BUFx24
     - 409.7
     - 413.0
     - 75.9
     - 1,977
     - -78.0
   * - slice-t5
     - slice-t1 with gate clusters of 16 over 50 um
     - 398.1
     - 488.2
     - 195.8
     - 1,677
     - -81.6

   * - slice-t6
     - slice-t1 with a 40 ps clock slew limit and BUFx16f
     - 377.6
     - 400.3
     - 98.3
     - 1,151
     - -66.3

Run slice-t1 is the best of these on every count and its settings are the flow's. It is still far
from the plan: about 340 ps from the pin to the slowest register, against 250. The gate clock pins
sit 199 to 278 ps after the edge, and the level above the leaves drives up to 66 fF with a slow
slew, which costs about 50 ps in the leaf buffer.

The top's H-tree (runs top-t1 and top-t2)
------------------------------------------

The top's tree to the eight slice pins is now our own (``flow/ni_top/clock_tree.tcl``): a trunk
down the spine from the north pin, a branch for each half from the centre cross, and a buffer for
each row between the row's two facing slice pins, with the top's registers on four taps near them
(north band, each half's spine and channels, south band) and the tree builder working only below
those taps. Each tap is then delayed by buffers in two passes until its registers' mean arrival
meets the slices' registers, that is the mean arrival at the slice pins plus the slice's own mean
insertion below its pin (290.1 ps at SS after the tree of run slice-r3). Both trials were read at
SS in a one-corner session on the placed top of run top-r3 with the slice's views after its tree.

.. list-table:: Top tree at SS, before repair (ps)
   :header-rows: 1

   * - run
     - tree
     - slice pins
     - top registers, median and max
   * - top-t1
     - BUFx16f, four trunk repeaters, a pair stage, the row buffer 79 um from its pins, taps behind
       16 buffers at the root
     - 401.8 to 402.5
     - 1,138.7 and 1,359.4
   * - top-t2
     - BUFx24, two trunk repeaters, a pair stage, the row buffer between its pins, four balanced
       taps
     - 407.0 to 444.9
     - 722.7 and 795.3

The slice pins are balanced within 0.7 ps in run top-t1 and within 38 ps in run top-t2, where the
south half's buffers were moved further in legalization. The balanced taps bring the top's
registers to within a few ps of the slices' mean. Every figure is far over the plan's 260 ps to
the slice pins: each BUFx24 stage takes 30 to 46 ps and each 110 to 170 um of wire between stages
20 to 50 ps with clock wires estimated on M5. With 290 ps inside the slice the flat insertion
would come to about 700 ps at SS against 590. This target is open.
