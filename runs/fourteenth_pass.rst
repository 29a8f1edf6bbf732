Fourteenth pass: the send engine's order pointer and read-ahead
===============================================================

Figures in this record come from the runs named beside them; the run table is ``runs/runs.csv``.
This pass changes the send engine twice more. Neither change has a routed layout, so the routed
and signed-off layouts are still those of commit ``959b7cb`` (runs slice-r13 and top-r18).

Unit bench
----------

The send engine's unit bench had fallen behind the eager and read-after-grant changes. It now
takes the sequence spacing of 5 cycles, answers eager packets in its receiver model, checks
reads at the core read port, and checks a lone slice's 64-byte rate against the slot turn
``20 / (R + 14)``. Each corrected check was first seen to fail on a throwaway copy of the RTL
with the fault it looks for.

Order pointer
-------------

With the read after the grant, a slot retired only after the descriptor-order pointer had
passed it, and the pointer moved only while the reader was idle. A long message stream at read
latency 14 then lost about 24 cycles every 8 messages (seq 317's tail entered the FIFO at
cycle 23,743, the pointer passed it at 24,199 and it retired at 24,200). The single-slice
run's stream of 24 messages of 2,048 bytes read 0.9796 data flits a cycle against a limit of
0.99. The pointer now passes a closed or request-first slot whenever no in-order read holds it
(commit ``2f19e1a``): unit bench 1.0000, block bench 0.9936, workload 0.9760 and 0.9740 data
flits a cycle.

Read-ahead with a discard
-------------------------

Reading a message of more than 64 bytes only after its grant put the core's read latency inside
the admission window's slot turn. A lone slice streaming 128-byte messages at read latency 14,
with grants one cycle after each request, turned a slot every 56 cycles and injected 0.7840 flit
a cycle (bench phase ``two_packet_stream``, commit ``cf48a29``, run on ``0937550``)::

    FIGURE two_packet_128_inject_flits_per_cycle 0.7840
    ERROR at cycle 9461: two_packet_128: slice 5 injects 0.7840 flits per cycle of 128-byte messages, below 0.99

The sender now reads every message in descriptor order from its take again, and a staged packet
still leaves only on its own grant. When the packet at the front of the staging buffer waits for
an answer while a granted message has data to send, the waiting message's staged packets, beats
and outstanding reads are thrown away and it is read again after its grant. A refused front
packet goes at once, an unanswered one after 63 cycles, and the count runs on through the
discard. The first form discarded at once, and a wait of 31 cycles, tried next, still left
128-byte messages with every other answer 40 cycles late at 0.4300 with 71 of 282 read twice. The review of the change (findings D1 to D8) found no
fault in it, but measured the cost of discarding at once when answers come out of order, and
the 63-cycle wait follows from that.

.. list-table:: Lone slice, read latency 14, flits a cycle at the port
   :header-rows: 1

   * - case
     - read after grant (``0937550``)
     - discard at once (``86c00a4``)
     - discard after 63 cycles (``d8a8c31``)
   * - 128 and 65 bytes, grants one cycle after the request (block bench ``two_packet_stream``)
     - 0.7840 and 0.7840
     - not run
     - 1.0000 and 1.0000 (``signoff run --only bench`` at ``cf48a29``)
   * - 256 bytes, every other answer 10 cycles late (scratch unit bench)
     - 0.9560
     - 0.8200, 38 of 152 read twice
     - 1.0000, none read twice
   * - 128 bytes, every other answer 10 cycles late (scratch unit bench)
     - 0.6405
     - 0.6045, 71 of 282 read twice
     - 1.0000, none read twice
   * - 256 bytes, every other answer 40 cycles late (scratch unit bench)
     - 0.7840
     - 0.7025
     - 1.0000, none read twice
   * - 128 bytes, every other answer 40 cycles late (scratch unit bench)
     - not run
     - not run
     - 0.6375, none read twice, held by the window of 4

The scratch unit bench is the unit bench with an answer delay for each message. It is not kept
in the tree, and its figures count non-zero flits, which undercounts packets with zero payload
flits (review finding D6). The admission window model takes the new rule as its design
(``message_window``, 121,228 states, liveness proved; ``message_window_two_entries``, 498,344
states) and fails with descriptor order and no discard. The unit bench passes at seed 1 (233,752
checks) and fails on four throwaway RTL copies: no discard (a granted message waits 1,292 cycles
behind a refused one), the read after the grant (55 first reads out of order), a request timer
12 cycles long, and a youngest-first re-read pick. The block bench then failed one run,
``+test=backpressure +seed=3``: a send that the router model rejected (5% in that test) sent no
data, and the case waited for its data. That is a bench fault, traced at the admission window
(answer kind 4 for seq 13), and the case now takes a rejected send as finished.

CI dry run
----------

A CI dry run at ``4844091`` (clean clone, empty HOME, ``.ci/run``) passed design, bench (16 of
16, 318 s), coverage (334 s) and mutants (1,120 s, one survivor: mutant 26, a clock gate's test
enable tied low in slice 4, which functional mode cannot see). Its bench figures are those in
the README: workload 1.0000 flit a cycle each way (0.9755 and 0.9735 data flits), eject latency
19 cycles, eject credit loop 3 and 8 cycles, single-slice stream 0.9936 data flits a cycle, the
two-packet stream 1.0000 at 128 and 65 bytes, 64-byte messages 1.0000 one way, 0.8333 in and
0.8313 out both ways, and a lone slice 0.6240 (116 cycles for 16 messages).

Revision B
----------

The patch was regenerated on the present base (line numbers only) and applies at fuzz 0 with no
offsets. ``make revb-bench`` at ``a6570bc`` passed the 12 top runs and the 3 slice runs: 16
packets damaged in traffic and 16 status-4 notifications in ``+test=ooo +crc``, 8 and 8 in the
slice's ``msg_table`` run, single-slice stream 0.9936 data flits a cycle, two-packet stream
1.0000 at 128 and 65 bytes, and a lone slice's 64-byte rate 0.6240 (116 cycles for 16). Its bench
build took about 70 minutes beside the CI dry run. The CRC hunks follow the discard as they
follow a reject: the pad pointer moves on ``drop_packet``, and only beats written into staging
are folded, so a packet read again after its grant takes its CRC from its own beats.

Layout
------

Four runs of the previous session on earlier RTL were stopped or ended with the session, and
three of this one were stopped once it was clear that their detailed routes could not end
within it. None reached a routed database.

* slice-r20 (``30e71c0``): synthesis 52,343 cells, tree -35.1 ps, global route -23.8 ps of setup
  at SS and +11.0 ps of hold at FF, no overflow. Stopped after the first route iteration (29,099
  violations) for the order pointer mend.
* slice-r21 (``2f19e1a``): 52,572 cells, tree -2.0 ps, global route +3.0 ps and +12.0 ps, no
  overflow, 47.7% placed. The detailed route went 30,219, 6,160, 4,700 violations in its first
  three iterations at 12 threads and ended with the session.
* top-r20 on slice-r20's tree views: global route -43.5 ps and +4.4 ps, no overflow. Detailed
  route at 3 threads from 19,085 to 20 violations in its first eight iterations, then stopped when memory
  ran out beside the slice's route.
* revb-f2 (patch on ``30e71c0``): 58,375 cells, global route -4.3 ps and +12.0 ps, not routed.
* slice-t22 (``0937550``), a trial to the tree for the top's views: 52,577 cells, tree -2.0 ps.
* top-r21 on slice-t22's tree views: tree 545 s, global route 1,249 s, no overflow, -23.5 ps of
  setup at SS and +3.6 ps of hold at FF. The detailed route ran at 6 threads from 21:59 with
  19,005 violations after its first iteration, and was stopped in its second after 2 h 39 min.
* slice-r22 (``d8a8c31``, the present send engine): synthesis 52,982 cells (9,294.8 um2), place
  536 s, tree 755 s at 8 threads (-69.0 ps after repair, at ``u_rx.u_admit.queue_count``),
  global route 2,854 s with no overflow, -38.2 ps of setup at SS (``mwr_ready`` into the write
  port's count) and +7.9 ps of hold at FF, clock 316.3 ps mean below the pin. Its detailed route
  at 10 threads had 30,151 violations after the first iteration (63 min, 24.1 GB peak) and was
  stopped in the second.

With both detailed routes at once, memory stood at about 7 GB free and no bench could be built
beside them; each route took two to three times longer than in earlier passes. The layout pass
of both levels and both revisions on the present RTL, and its sign-off, remain the next work.
The slice's ten paths under zero at global route all start at a ready input, ``mwr_ready``
into the write port's count and pointer (-38.2 to -25.1 ps) and ``dsc_cpl_ready`` into the
completion port's data and valid registers (-31.8 to -25.0 ps)::

    Startpoint: mwr_ready (input port clocked by clk)
    Endpoint: u_rx.u_write_port.count[1]$_SDFF_PP0_
            -38.2   slack (VIOLATED)

These are the handshake paths of the specification's Core port handshakes section, which
earlier runs closed in the ECO stages (run slice-r13: +4.5 ps at sign-off).

Not run: ``make signoff``, any sign-off of the present RTL's layout, the gate-level bench,
``make tb_flit_depth`` and ``make model`` since the read-ahead change (``make model`` ran on the
model change itself).
