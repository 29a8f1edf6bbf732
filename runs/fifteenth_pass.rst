Fifteenth pass: a lone slice at a receiver's round trip, and the layout of the present RTL
======================================================================================

Figures in this record come from the runs named beside them; the run table is ``runs/runs.csv``.
The RTL is that of commit ``d8a8c31`` (unchanged since). No layout of it is routed yet, so the
routed and signed-off layouts are still those of commit ``959b7cb`` (runs slice-r13 and top-r18).

A lone slice at a receiver's round trip
---------------------------------------

The specification gave a lone slice one flit per cycle with messages of 65 to 128 bytes while
the round trip ``R`` is at most 26 cycles, and the README's row for two-packet messages measured
it with each grant one cycle after its request. No receiver answers that fast: the bench's
grants one cycle after the request stand for no real block. The bench's ``+test=single_slice``
now also streams 128-, 65- and 192-byte messages with each grant on ``rt_ej_flit`` 20 cycles
after its request was on ``rt_inj_flit`` (phases ``round_trip_20_*``, commit ``ba282af``). Run on
that tree with a floor of 0.85 (the floor is 0.83 in the commit; the figures do not depend on
it), built by ``make build/tb37/depth5/obj/bench TB_BUILD=build/tb37``::

    FIGURE two_packet_128_inject_flits_per_cycle 1.0000
    FIGURE two_packet_65_inject_flits_per_cycle 1.0000
    FIGURE round_trip_20_128_inject_flits_per_cycle 0.8410
    FIGURE round_trip_20_128_inject_data_flits_per_cycle 0.7640
    FIGURE round_trip_20_128_inject_cycles_per_message 12.99
    FIGURE round_trip_20_65_inject_flits_per_cycle 0.8410
    FIGURE round_trip_20_192_inject_flits_per_cycle 1.0000
    ERROR at cycle 12278: round_trip_20_128: slice 5 injects 0.8410 flits per cycle of 128-byte messages, below 0.85

One message every 12.99 cycles is a slot turn of about 52 cycles for the window of four, so
``R + 18`` is 52 and ``R`` is about 34, against the 26 that one flit per cycle needs. The
shortfall is a listed miss (``bench_data_rate_two_packet_lone_slice`` in ``signoff/pending``);
the RTL is unchanged. The specification, the interface's Core ports and the integration notes
now say that a lone slice stays under one flit per cycle with messages of at most 128 bytes.

Layout of the present RTL
-------------------------

The cache of the earlier pass was still on the machine, but the checkout was laid anew, so every
source was newer than its results and make rebuilt each stage from synthesis. The slice's
stages repeated run slice-r22 to the picosecond: this is run slice-r23.

.. list-table:: Runs of this pass, stage times and the flow's own timing estimates
   :header-rows: 1

   * - run
     - stages
     - figures
   * - slice-r23 (``7a321b4``, RTL of ``d8a8c31``, 14 threads)
     - synthesis 62 s (52,982 cells, 9,294.8 um2), placement 397 s, tree 656 s, global route 2,288 s
     - after the tree -69.0 ps at SS (``u_rx.u_admit.queue_count[0]``), 287.3 ps mean and 316.9 ps max
       below the clock pin; global route no overflow, setup -38.2 ps at SS, hold +7.9 ps at FF
   * - top-r22 (on slice-r23's tree views, 4 threads)
     - placement 130 s, tree 566 s, global route 1,710 s
     - no overflow; setup -36.5 ps at SS (``core5_dsc_post_valid`` into ``u_slice5``), hold -0.2 ps
       at FF (``core6_dsc_cpl_ready`` into ``u_slice6``)
   * - revb-f3 (revision B on ``7a321b4``, 4 threads)
     - synthesis 125 s (58,853 cells, 10,288.5 um2), placement 650 s, tree 1,239 s, global route
       3,906 s
     - floorplan the same as the base slice's (852 pins, 5 macros, outline); after the tree -3.7 ps;
       global route no overflow, setup -26.1 ps at SS (``inj_pop_vc`` into ``inj_flit[3]``), hold
       +8.7 ps at FF

The slice's worst setup path at global route runs from ``mwr_ready`` through 138 ps of buffers
(input buffer, a 41 ps wire buffer, a 63 ps rebuffer and a fanout buffer) and five gates into
``u_rx.u_write_port.count[1]``, whose clock arrives 61 ps before the mean that the input budget
counts from. Every cell on it is already SLVT, so the threshold-voltage ECO cannot take it. The
RTL of ``2f19e1a`` met +3.0 ps at this stage (run slice-r21); the changes since touch only the send
engine, and this path lies in the receive side's write port, so the figure moves with placement.

The top's worst setup paths at global route are the core's ``dsc_post_valid`` inputs into each
slice: the input budget of 440 ps counts from a clock arrival of 699.7 ps, the path takes 23.1 ps
of top buffer and wire, and the slice's tree view gives a setup arc of 93.0 ps at a clock pin
reached at 357.5 ps. The top's ECO stages run on the slice's final views, which change that arc.

Run slice-r23's detailed route ran at 14 threads from 04:48, alone apart from run revb-f3's
global route and the CI dry run at ``7a321b4`` (niced). Violations after each iteration:
30,151 (62 minutes, peak about 28 GB), 5,924, 4,635, 501, 132, 26 and 20 (4 hours 41 minutes in
all). It was still in its eighth iteration when the pass ended, so no layout of the present RTL
is routed and neither level nor revision is signed off on it. The top's and revision B's
detailed routes were not started: each would have shared the machine with the slice's.

CI dry run at ``7a321b4`` (clean clone, empty HOME, ``.ci/run``, niced beside the slice's
detailed route): exit 0 after 4,774 s; design, bench 16 of 16 (with the ``round_trip_20``
figures above), coverage, mutants, the slice flow with its early checks and bad inputs all pass.
