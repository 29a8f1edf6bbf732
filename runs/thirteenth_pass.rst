Thirteenth pass: three RTL faults mended
========================================

Figures in this record come from the runs named beside them; the run table is ``runs/runs.csv``.
This pass changes the RTL, so the layouts of runs slice-r13 and top-r18, which sign-off passed,
are of the RTL before it (commit ``959b7cb``), and the mended RTL has no routed layout yet.

The faults
----------

Three faults were seen at the block's ports.

* Many-to-one traffic deadlocked a receiving slice's message table. A sender read a message's
  data before its grant and staged its packets in descriptor order, and a staged packet left only
  on its own grant. A refused message therefore held back a granted later message of the same
  slice, whose entry at the receiver stayed open. Once all 16 entries were held this way nothing
  freed until the entries timed out, and those messages were then notified with status 3 while
  their senders completed them with status 0.
* A fifth request in a row was dropped with the reply queue empty, because each request holds a
  reply-queue place from its entry into the five-stage channel pipeline and the queue had four.
* The inject arbiter's pick in a start's cycle still ranked the slices from before that start, so
  a slice whose single-flit packet started could start again in the next cycle.

The mends
---------

The protocol was changed first (interface, Message protocol). A message of more than 64 bytes
is read only after its grant, the oldest granted message of the window first, so a granted
message never waits for a refused one, while eager messages keep descriptor order and
completions keep it too. The admission window model (``model/message_window.m``, one table entry
and two senders with two messages each) fails with the old rule, "message completed with status
0 was lost by the entry timeout" in 18 steps and a liveness failure without the timeout, and
passes with the new one (50,344 states, 1 s). The change was read against the specification
and entered in the review table (findings W1 to W7).

* ``ni_send_admit``: the reader's descriptor-order pointer passes over a request-first slot, which
  is read on its grant through the path that already re-read eager messages. A slot counts as
  passed only when the pointer reaches it, so a slot read earlier is not read twice.
* ``ni_rx_pkg``: the reply queue has 7 places: five requests in the pipeline, one answer leaving
  and one entering. Eight also passed every burst, but each place adds 370 cycles to the request
  time-out bound, and with eight no ``REQ_TIMEOUT`` value covered it at ``FLIT_DEPTH`` 8 (review
  finding W2).
* ``ni_top_arbiter``: an unlocked candidate with a flit changes only at its own start, so the pick
  ranks the slices after it. The rank comes from registered state and the request, not the grant.

Two side effects showed in the benches and were mended with them.

* Without the drops, requests that take the stage-3 bypass could enter every cycle, and a
  register command that only a write-back held waited 45 cycles among requests on four channels
  (unit bench ``ni_rx_engine_tb``, 11 allowed by the interface's 4-cycle rule). A waiting command
  that no request of its own channel holds now keeps requests out: 10 and 11 cycles.
* With the later reads, the bench's ``+test=reset_ring +seed=7`` saw an eager message whose timer
  had run out take the grant of its eager packet before its repeated request left, and then send
  its data again as kind 0. A grant that arrives before any request has left now answers the
  eager packet, and nothing is sent again.

Layout
------

Trial slice-t19 took the RTL of ``5bea10b`` (reply queue of 8) from synthesis to global route in
the base outline at 6 threads, from the flow of ``959b7cb``::

    synth took 47 s ... place took 229 s, cts took 337 s, global_route took 1395 s
    Total          2353565        879669           37.38%             0 /  0 /  0
    worst slack ss max: 6.7
    worst slack ff min: 11.5

Synthesis gives 52,336 cells (51,781 before), placement 47.7% of the core in cells. The detailed
route was stopped at its start when the queue went to 7 places. Neither level of the mended RTL
has been routed or signed off, and neither has revision B on it; both are the next work.
