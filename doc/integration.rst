Integration notes for the cluster message network interface
===========================================================

The block sits between a cluster's eight cores and its mesh router, one in each of the 64
clusters. It abuts the router on its north edge, faces cores 0 to 3 on its west edge and cores
4 to 7 on its east edge, and takes the register ring, resets and scan on its south edge. Ports
and protocol are given in *Interface of the cluster message network interface*, and the
derivation of every figure below in *Specification of the cluster message network interface*.
These notes list what the chip must provide and what it may assume.

Router
------

The router must:

* hold ``RT_DEPTH`` = 12 flits per VC in its input buffer from the block, and return the
  credit for a slot within 3 cycles of the flit reaching its input pin when the flit moves on
  at once, so that with the block's 9 cycles one VC runs at full rate
* use a returned credit within 5 cycles, from the pulse at its input pin to the flit at its
  output pin, which with the block's 3 cycles stays within the loop that ``EJ_DEPTH`` = 8
  covers. The block returns an eject credit when the flit enters the head register behind its
  staging FIFO, one slot that the router does not count.
* start with zero credits, and after its internal reset ends wait ``CREDIT_START_DELAY`` = 32
  cycles, then return its buffer depth on ``rt_inj_credit`` as one pulse per cycle per VC
* take the same ``rst_n`` as the block and leave reset within 16 cycles of it
* end a packet that a reset cuts short with a tail flit that has ``err`` set
* send the flits of a packet in order and never interleave two packets on one VC
* route by ``dst_node``, since the block delivers every eject flit to ``dst_core`` without
  checking ``dst_node``
* deliver every packet within 65,600 cycles (58.3 us). That is what the longest entry timeout
  leaves of the 327,680 cycles in which a sequence number cannot come round.

Cores
-----

Each core must:

* return read responses in request order, one per request. For its slice to inject at one flit
  per cycle the read latency, from request accepted to response valid, must be at most 14
  cycles. A slower memory works at a lower rate. A slice that sends alone stays under one flit
  per cycle with messages of at most 128 bytes whatever the read latency, since its admission
  window of 4 messages does not cover a receiver's round trip (specification, Admission cost
  and throughput).
* hold ``mwr_ready`` low for at most 64 consecutive cycles. A longer stall can back up the
  eject path, which holds that VC for all eight slices.
* keep a posted message's buffer unchanged until its send completion is popped. A message may
  be read from core memory twice: a message of at most 64 bytes goes out without a request and
  is read again if the receiver refuses it or does not answer within ``REQ_TIMEOUT``, and a
  longer message read ahead of its answer is read again after its grant if its data was
  discarded for a granted message.
* take the same ``rst_n`` as the block on its memory and descriptor ports, so that nothing is in
  flight across them when the reset ends.

Software sets ``REQ_TIMEOUT`` above the round trip bound that the specification's "Request
timeout" section gives for the mesh in use, or a late answer can admit a message twice. The
reset value, 512, is below the block's own terms. At ``FLIT_DEPTH`` 5, the depth that is built,
the largest value (4,095) covers a mesh round trip of up to 700 cycles with free slots at both
ends, and at ``FLIT_DEPTH`` 8 up to 256 cycles. No value covers the bound where cores may keep the
receiver's reassembly slots full.

Resets
------

* Assert ``rst_n`` and ``ring_rst_n`` together at power-up. Only that clears the slices'
  sequence counters.
* Later, reset a cluster with ``rst_n`` alone (or ``ring_rst_n`` alone). Asserting both together
  at another time restarts the sequence numbers while other clusters may still hold open
  entries for this block's messages. It is safe only if the cores send nothing for the
  longest entry timeout set in any receiver (at most 262,080 cycles, 233 us) after the reset
  ends.
* Hold ``rst_n`` for at least 32 ``clk`` and 4 ``ring_clk`` cycles (28.4 ns at the mission
  clocks), and ``ring_rst_n`` for at least 4 ``ring_clk`` and 8 ``clk`` cycles (20 ns). Both are
  asynchronous at the pins.
* After a mesh reset the registers are back at their reset values and every channel is
  disabled. Software writes ``NODE_ID``, the interrupt settings, ``REQ_TIMEOUT`` above the
  bound of the specification's "Request timeout" section and every channel with
  ``CHAN_CMD`` again over the ring before the cores send.

Register ring
-------------

The ring runs on ``ring_clk`` (200 MHz). The chip connects ``ring_out_*`` of each block to
``ring_in_*`` of the next. Requests carry a 6-bit hop count, and a block takes a request whose
count is zero and forwards any other with the count reduced by one, so a block is addressed by
its position on the ring counted from the ring master. Responses are forwarded unchanged. Each
block forwards a word one ``ring_clk`` cycle after it captures it. The block has no strap pins,
and ``NODE_ID`` must be written over the ring before the block sends.

Power
-----

The block's IR drop figures assume that the chip feeds its M9 straps through bump pads 16 um
across, on a 50 um grid for each rail (VDD from (25, 25) um and VSS from (50, 50) um from the
block's lower left corner) over the whole block, that each pad joins every M9 strap of its rail
under it, and that the chip's own drop to the pads is outside the block's 3% (0.7% in the slice and
2.3% in the top). The IR analysis puts a source point every 4 um along each strap under a pad.
The block's M9 straps are 2.0 um wide, in VDD and VSS pairs every 7.2 um, so any pad of 16 um
on any grid covers at least two straps of its rail. A bump map with fewer or smaller pads over the
block needs a new IR run. Each SRAM is counted at 2.5 mW.

Timing and pins
---------------

* The router port is timed with 360 ps of input and output delay, the core ports with 440 ps,
  and the ring with 2.0 ns on ``ring_clk``, from the mean clock arrival at the port registers.
* The insertion delay from the ``clk`` pin to any flop or SRAM is to be at most 590 ps, with
  skew within 100 ps, so that the block's port registers balance with the router's and the
  cores'. The layouts so far miss it (README, status table); the figure at hand-off will be the
  measured one.
* Pins: on the north edge the router's inject port over the west column of slices, its eject
  port over the east column, and ``clk`` at the centre; the ports of cores 0 to 3 on the west
  edge and 4 to 7 on the east edge, each beside its slice pin (address bits 3:0, tied low, at
  the north end of each slice's edge); the ring, resets and scan on the south edge. The pin
  order is the same for both revisions.
* ``scan_en`` and ``test_mode`` are 0 in functional mode. The 19 chains shift at 100 MHz.

Hand-off views
--------------

Both revisions (the base and revision B) are delivered, each for the block (``ni_top``) and the
slice (``ni_slice``):

.. list-table::
   :header-rows: 1

   * - view
     - notes
   * - GDS
     - routed layout
   * - LEF abstract
     - outline, pins, blockages on M1 to M7 (M1 to M6 for the slice), supply straps
   * - Liberty timing model
     - SS, TT and FF, each written in a session with that corner alone and from constraints
       without driving cells. Paths through the SRAMs rest on their typical view and are
       estimates. Each input check is one value taken at an ideal input edge, so a slow edge at
       a slice pin costs more inside the slice than the view shows. Time the block flat as well
       (``make flat-timing``): on runs slice-r13 and top-r18 it reads -18.2 ps of setup and
       -6.8 ps of hold where sign-off by the views reads +0.1 and +3.1 ps.
   * - netlist
     - Verilog, after the last ECO
   * - SPEF
     - extracted parasitics, one file for each corner (the kit has one extraction rule set, so
       the three files hold the same values)
   * - SDC
     - ``func`` and ``shift`` modes
   * - pin order
     - edge, layer and position of every pin

``make handoff`` writes these views for each revision and level into ``build/handoff``, with a
SHA-256 list of every file, and fails naming any input that is missing or older than its final
database. ``make compare-pins`` compares every pin's name, layer and shapes, the macro places and
the outline of revision B against the base at both levels, and ``make compare-pins-bad`` must
fail on a moved pin.
