Slice outline
=============

The slice outline is set from the area of the first synthesis of the full slice RTL (run
``slice-p3``), so that cells and macros fill 50% of the core at base freeze.

Area at base freeze
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - source
   * - standard cells after synthesis
     - 7,518
     - ``synth_counts.txt`` (9,215 um2 less 1,697 um2 of macro Liberty area)
   * - scan flops in place of plain flops
     - 1,068
     - 14,657 flops at 0.0729 um2 each (SDFHx1 0.3645 against DFFHQNx1 0.2916)
   * - growth from the scan netlist to routing, 15%
     - 1,288
     - the middle of the 8 to 24% seen on earlier ASAP7 blocks on this machine
   * - taps
     - 110
     - 3,783 TAPCELL_ASAP7_75t_R at 0.029 um2
   * - five macros
     - 1,732
     - LEF outlines: two 8.36 x 28.0, one 16.72 x 42.0, two 8.36 x 33.6
   * - total
     - 11,716
     -

At 50% the core needs 23,432 um2. We take a core of 157.68 x 151.20 um (23,841 um2) inside a die of
159.84 x 153.36 um, with a 1.08 um margin on every side. Both die sides are multiples of 2.16 um,
the common step of the row height (0.27 um) and the M4 track pitch (0.048 um), so that every slice
copy in the top, mirrored or not, puts its pins on the top's tracks and its rows on the top's rows.
The slice is 6 um wider than tall so that the top, two slices and the 11.66 um spine wide and four
slices, three 10.8 um channels and the north and south bands tall, comes out at about twice its
width (339.98 x 671.76 um).

The utilization at base freeze then follows the growth from the scan netlist to routing:

.. list-table::
   :header-rows: 1

   * - growth
     - base
     - revision B (8% more logic)
   * - 8%
     - 46.6%
     - 49.7%
   * - 15%
     - 49.1%
     - 52.5%
   * - 24%
     - 52.4%
     - 56.0%

The placed slice (run ``slice-p3``) reads 44.5%, with repair buffers and port buffers in. The
outline joins the limits only after the first routed pass, as the plan says.

Inside the slice
----------------

* A 7 um strip along the west edge holds the core port registers, then a 5 um keep-out lies in
  front of every macro's pin edge. Every macro stands R0 with its pins facing west.
* The first column, 13.0 um from the west edge, holds the two reassembly register files beside the
  write port at the south and the completion queue above them. The second column, 35.4 um from the
  west edge, holds the channel table at the south and the send queue beside the read ports at the
  north. The channel between the columns holds the second column's keep-out and 9 um of logic.
* The first 1.2 um of each keep-out are the rowless macro halo and the rows' end caps. A hard
  placement blockage covers the other 3.8 um through placement, because the legalizer fills a soft
  blockage with logic (run ``slice-p1``). Hold repair after the clock tree makes it soft.
