Run top-p2: the top placed with the slice as a hard macro
=========================================================

What was run
------------

``make top-place`` after run ``slice-p5``: the slice views (abstract LEF, and an SS, a TT and an FF
model, each from its own session), top synthesis with ``ni_slice`` as a black box, floorplan with
an 11.66 um spine, grid, scan swap, global placement (timing-driven, 128 x 128 bins, density 0.5),
stitch, repair and legalization, and the report. Every figure rests on a slice without a clock
tree and on ideal clocks at the top, so all are estimates.

Top synthesis: 11,703 cells of the top's own, 3,879 flops, 22 clock gates. Chains: 16 and 17 on
``clk`` with 1,855 and 1,854 flops, 18 on ``ring_clk`` with 170, all shorter than the slice's
chains of 6,762 and 6,761.

What changed on the way
-----------------------

* ``check_floorplan.tcl`` measured the spine at 12.12 um against the 12 um limit: the mirrored
  slices land 0.024 um east of the planned offset, on the track grid. The spine is now 11.66 um
  (27 steps of 0.432 um), and measures 11.69 um.
* The first top reports showed clock-domain crossings from the ring node's ``response_word`` to
  ``ring_out_data`` as ordinary paths, at -365 ps and -410 ps. The flow's list of top SDC files had
  been written before ``ni_top_crossings.sdc`` existed and left it out, so placement, repair and
  the report ran without the crossing bounds. Sign-off's configuration had it. The flow now reads
  all three files. With them, the same paths read +605 ps against the 888.9 ps bound.
* With ``scan_en`` freed without an input delay, ``repair_timing`` no longer stopped with
  ``RSZ-2008`` (run ``top-p1``).
* The mesh scan ports' budget at the top is now 100 ps outside the block. With 440 ps, the path from
  ``scan_in[0]`` on the south edge to ``u_slice0/scan_in[0]`` at the north end missed by 243 ps, as
  the wire crosses most of the block.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-p2
   * - setup WNS at SS, 5% OCV (ps)
     - -104.1
   * - setup TNS at SS (ps)
     - -1,282.8
   * - hold WNS at SS / FF, not repaired (ps)
     - 40.3 / 15.0
   * - placed cells of the top's own
     - 34,376
   * - their area (um2)
     - 3,646
   * - die
     - 340.0 x 671.76 um

Stage times on 4 threads: synthesis 14 s, floorplan 38 s, grid 101 s, scan swap 13 s, global
placement 21 s, stitch, repair and legalization 202 s, report 20 s.

The worst paths are the eject broadcast from the steering register to the slices, and the router's
eject flits into the staging FIFO::

    -104.1 ej_flit[126]$_DFF_P_ u_slice4
     -93.0 ej_flit[126]$_DFF_P_ u_slice0
     -42.4 rt_ej_flit[127] u_eject.g_stage[0].u_fifo.push_data[127]$_DFF_P_

The broadcast register drives eight slices along the spine: 490 ps of buffered wire reach
``u_slice4``, whose model needs the flit 390 ps before the clock (the slice's own share of the cycle
after the 400 ps spine budget). The top's share, the register and the spine wire in 400 ps, does
not hold for a run of this length. Either a wire register stage on the eject bus (the latency
budget has cycles to spare) or a wider, higher route for it is needed; the first is an RTL change.

Not run: the top's global route (``make top-congestion``, over half an hour), so the spine
congestion that the review asked about is not measured yet; hold repair, the clock tree and
routing.
