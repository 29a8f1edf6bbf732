Design review of the cluster message network interface
======================================================

The architecture plan was reviewed against the requirements before any design work. Each
finding below was shown with a concrete case worked through the plan, and the plan was
fixed before the specification was written. The covering
tests are bench runs selected with ``+test=NAME``, the two Murphi models that ``make model``
runs, and flow runs. The status column gives the result and the commit or run that made it.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - A core port ``ready`` registered at the pin reaches the slice one cycle late, so the
       slice either sends a beat twice or one beat every two cycles. An unaligned packet's
       fifth beat lands at cycle 21, one slice injects 0.625 flit per cycle, and a completion
       is popped twice.
     - Valid and data leave a register. A ``ready`` input drives the enable of its output
       register through its top buffer, which leaves about 390 ps after the 440 ps budget. A ``ready``
       that the block drives is registered, with a two-entry skid buffer.
     - ``+test=single_slice`` in both directions, ``+test=latency`` with unaligned channels,
       and the bench's check in every run that each beat and completion is taken exactly once
     - passed (bench in the CI run at commit 295ef59)
   * - R2
     - high
     - With one write pointer per channel, packet 1 of a message arrives before packet 0, or a
       packet of another message arrives between them, and one packet overwrites another in
       core memory. The notification can come before packet 0's bytes.
     - Headers carry source, sequence number, packet index and length. The message's space is
       reserved once, at admission in this design (the plan reserved it on the first packet to
       arrive), and a message table entry holds the base and the count of missing packets. The
       notification is posted when the count reaches zero.
     - ``model/message.m`` (two messages of two packets, every arrival order), ``+test=ooo``
       with interleaved messages on one channel
     - passed (model run of ``make model``; bench in the CI run at commit 295ef59)
   * - R3
     - high
     - The channel table has no write mask. A ring write of a channel's limit lands between a
       header's read and its write-back, and the write-back restores the old limit, or the
       pointer goes back and the next message overwrites the last.
     - Register operations enter the receive pipeline as atomic read-modify-writes, held
       behind any operation on the same channel between its read and write-back, with the same
       bypass. A register write applies to every request read after it.
     - ``model/rx_pipeline.m`` (a request, its write-back and a register write on one channel,
       every interleaving), ``+test=chan_reprogram``
     - passed (model run of ``make model``; bench in the CI run at commit 295ef59)
   * - R4
     - high
     - A mesh reset alone with the router link busy loses or doubles credits, because the
       router keeps its count while the block clears its own, and a packet cut mid-way leaves
       the router's VC locked.
     - ``rst_n`` also resets the router's link logic. Both senders start with zero credits and
       each receiver returns its buffer depth as credit pulses after its reset ends.
     - ``+test=reset_mesh`` in mid-traffic with full FIFOs. The bench's router model follows
       the same rule and checks its credit count.
     - passed (bench in the CI run at commit 295ef59)
   * - R5
     - high
     - A mesh reset with ten reads outstanding: the core keeps the responses, and after reset
       they are taken as the next message's first beats, shifting every later message while its
       completion says ok.
     - The cores' memory and descriptor ports take the same ``rst_n``, so nothing is in flight
       when it ends. A mesh reset drops posted sends and their tags without completions.
     - ``+test=reset_mesh`` with reads outstanding. The core model drops its queue on reset and
       the bench checks the next message's data.
     - passed (bench in the CI run at commit 295ef59)
   * - R6
     - high
     - A synchronous reset behind a closed clock gate: a slice eject FIFO holding three flits
       keeps its pointers through reset, a stale payload is then decoded as a header, and the
       FIFO overflows.
     - The domain's reset is ORed into every clock-gate enable, and the gate's latch cycle is
       counted in the minimum reset length.
     - ``+test=reset_mesh`` and ``+test=reset_ring`` from random start states, the four-state
       reset simulation in Icarus, gate-level runs from random start states
     - bench and four-state check passed (commit 1743593, same RTL as 295ef59); gate-level runs not made yet
   * - R7
     - medium
     - A mesh reset alone during a ring read clears the held read data while the ring side
       captures it, giving a false good read or a metastable capture, and a repeated access can
       answer the next request.
     - The held data registers have no reset. Each domain's reset state is synchronized into
       the other, and an open transfer ends with an error status (status 2).
     - ``+test=reset_mesh`` with ``rst_n`` asserted in each cycle of a ring transfer, and
       ``+test=reset_ring`` likewise with ``ring_rst_n``
     - passed (bench in the CI run at commit 295ef59)
   * - R8
     - high
     - Four 144-bit buses in the spine north of the centre cross (inject to the centre and to
       the north, eject to the centre and back up) need about 616 vertical tracks where about
       562 are usable.
     - One inject OR chain runs north and one eject bus runs south. The eject staging FIFO,
       steering and slice eject credits move to the north band, the arbiter stays at the
       centre, and supply drops stay out of the spine.
     - global-route congestion map of the top in the first placement run, one-cycle timing of
       each vertical run at SS
     - partly done differently: the inject merge ORs each outer row's pair first, and the slice
       leaves M6 east of x = 64.8 um to the top, so the top leaves the spine on M6 and M7.
       Overflow of a short global route fell from 328,119 to 2,235 gcells (runs top-gr2 and
       top-gr5, ``runs/routing_layers.rst``). In run top-r2 the eject staging and steering
       stand in the north band (a placement region), which cleared the middle of the spine,
       but 13,222 gcells of overflow collect where the spine meets the band
       (``runs/second_pass.rst``). Open: that overflow, the top's own M5 straps that still drop
       to M8 in the spine, and the steering path, about 1.1 ns of logic at SS. Third pass (run top-r3): router
       pins over the two columns, a 31.32 um north band with regions for the steering copies,
       the inject output register and the staging FIFOs; the global route still overflows
       (36,237 gcells before rip-up, in the band's east part and along the spine) and did not
       converge, ``runs/third_pass.rst``
   * - R9
     - high
     - With 1.5% of the IR drop for the top, the SRAMs alone at about 1 W/mm\ :sup:`2` and the
       block at 1.4 to 1.75 W/mm\ :sup:`2` scale to 2.3 to 3.0% with one source for each bump,
       while a slice fed at its pins drops about 0.2%.
     - Split 0.7% to the slice and 2.3% to the top, with sources on the M9 straps under the
       bump pads, as the integration notes state.
     - ``signoff run`` IR check at both levels in the first full pass
     - slice met: 0.62% on VDD and 0.61% on VSS at the send request queue's SRAM, static
       with the SRAMs at 2.5 mW, against 0.7% (run slice-r2, from the
       sign-off command's IR check). The top's figure is in runs/second_pass.rst. The top's VSS drop was twice its VDD
       drop because the VDD bump grid put a source on the spine's M9 strap and the VSS grid did
       not, while the top's M8 straps stopped at the slices. The third pass gives the spine,
       channels and bands M5, M6 and M7 straps and M8 pairs over every channel and band; not yet
       measured
   * - R10
     - high
     - An outline set from the first synthesis: scan and 8 to 24% growth to routing put base
       freeze at 53 to 58% and revision B at 56 to 61%, against 50% and about 54%.
     - Slice estimate 110 x 110 um. The outline is set from the first full pass (scanned, clock
       tree built, routed) and checked against revision B before it joins the limits.
     - utilization script on the routed slice at freeze, revision B's trial synthesis area
       before freeze
     - partly done: after the tree, hold repair and global route (run slice-r1) the slice holds
       9,195 um\ :sup:`2` of cells, 110 of taps and 1,732 of macros, 46.3% of today's core.
       50% asks for a 22,074 um\ :sup:`2` core, so a 153.36 x 149.04 um slice (49.7%) and,
       twice as tall as wide with the same spine, channels and bands, a 326.88 x 654.48 um
       block. Revision B has no trial synthesis yet; the specification's 8% more slice logic
       would put it at about 53.0% in that outline, an estimate only. The outline has not
       been changed in this pass. The routed slice (run slice-r2) holds the same areas, so the
       figures stand. Revision B has still no trial synthesis. Third pass: the outline is set from
       run slice-r2's areas at 155.52 x 146.88 um (49.7% of the core); with the eager RTL the
       slice places at 47.0%, routed not yet measured; revision B synthesizes 12.3% more cell
       area than the base before eager (about 54.8%, an estimate)
   * - R11
     - medium
     - Insertion budgets of 300 + 260 ps sum to 560 ps, 588 ps with the 5% late derate, 2 ps
       under the cap, and the skew budgets sum to exactly 100 ps.
     - Top at most 280 ps and slice at most 250 ps (557 ps derated), skew 30 + 30 + 20 ps.
     - our flat insertion and skew script at every corner
     - failed in the first pass: the slice's own insertion runs 245 to 351 ps at SS (its
       views from run slice-r1), over the 250 ps budget and 106 ps apart, and the top's tree
       balanced its flops to that with 29 delay buffers, about 944 ps at SS (run top-r1). In
       run top-r2 the nearest slice pin is 405.9 ps from the block pin and the latest top flop
       1,137.1 ps (113 delay buffers). Flat on the routed levels at SS: 1,113.0 ps of
       insertion and 294.6 ps of skew, 540.8 ps to the slice pins and up to 374.5 ps inside a
       slice, so every budget is missed. Third pass: own H-tree to the slice
       pins (407 to 445 ps at SS, runs top-t1 and top-t2) and clock-gate copies in the slice
       (290.1 ps mean below the pin, run slice-r3), about 700 ps flat; still missed

Lesser points kept in the specification:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - point
     - handling
     - covered by
   * - The top-to-slice eject credit loop is exactly 5 cycles, so ``FLIT_DEPTH`` = 5 has no
       slack and every wire stage counts.
     - Every stage of the loop is counted in the specification. The bench is built at
       ``FLIT_DEPTH`` 5 and 8.
     - ``+test=single_slice`` at both depths (planned)
   * - One slice whose core stalls its write port blocks that VC's staging FIFO for all
       slices.
     - The receive engine never stalls on a full completion queue or channel buffer, the
       reassembly slots absorb a stall, and the cores may hold ``mwr_ready`` low for at most 64
       cycles.
     - ``+test=backpressure`` (planned)
   * - SRAM contents survive reset, and an idle slice must drive a zero flit into the OR chain,
       also in the cycle after its last grant.
     - Channel enable bits are held in flops and cleared by the mesh reset. ``inj_flit`` is
       zero in every cycle that does not follow a pop.
     - ``+test=reset_mesh`` (a request to a channel after reset is rejected), ``+test=workload``
       (every injected flit compared with the model) (planned)

Cases found against the requirements
------------------------------------

Reading the plan against the requirements, with the message protocol worked through case by
case, gave six more faults. Each is fixed in the design as the interface states it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 18 7

   * - id
     - case
     - severity
     - resolution in this design
     - covered by
     - status
   * - C1
     - A core posts a send with a tag whose earlier message still has packets in the mesh.
       When the receiver knows a message by source and tag, the new message's packets join the
       old message's entry, and both are written to the wrong place.
     - high
     - A message is known by source and a 16-bit sequence number that the slice gives it. The
       tag never leaves the slice. The counter is cleared only when both resets are asserted
       together, so a mesh reset alone does not reuse a number.
     - ``+test=workload`` with tags reused as soon as their completions are popped, the tag
       assertions, ``+test=reset_mesh``, ``model/message.m``
     - passed (bench in the CI run at commit 295ef59, ``make model``)
   * - C2
     - Packets of a new message arrive while the message table is full. The receiver must
       either hold the VC until an entry frees, which can deadlock when the freeing packets are
       behind it on the same VC, or drop the packets and lose the message.
     - high
     - Admission. A message sends a request first, and the receiver grants (with the space
       reserved and an entry open), refuses (table full, ask again after ``RETRY_DELAY``) or
       rejects (disabled channel or no room). Data is sent only after a grant, so a data packet
       always has its entry, and control packets never stall the eject path.
     - ``model/message.m`` with full tables, ``+test=admission``
     - passed (bench in the CI run at commit 295ef59, ``make model``)
   * - C3
     - A packet of a message is cut by a reset or discarded, so the message's count of missing
       packets never reaches zero, and the entry is held for ever. Sixteen such losses stop all
       reception at that slice.
     - high
     - A discarded packet or an ``err`` tail that matches an entry counts as arrived and sets a
       sticky error, so the message completes with status 4. An entry open for
       ``MSG_TIMEOUT`` x 64 cycles with nothing in the pipeline is closed with status 3.
     - ``+test=reset_mesh`` (the router model ends cut packets with ``err``),
       ``+test=admission`` (a packet withheld by the mesh model), ``model/message.m`` with a
       lost packet
     - passed (bench in the CI run at commit 295ef59, ``make model``)
   * - C4
     - The two ends of the link leave reset at different times, and the first credit pulses
       arrive at an end still in reset and are lost, so the link runs short of credits for
       ever.
     - high
     - Each end waits ``CREDIT_START_DELAY`` = 32 cycles after its internal reset ends before
       returning credits, and both ends must leave reset within 16 cycles of each other.
     - ``+test=reset_mesh`` with the router model released up to 16 cycles before and after
       the block, ``+test=credit_starve``
     - passed (bench in the CI run at commit 295ef59, ``make model``)
   * - C5
     - A mesh reset in the middle of a packet leaves a cut packet on the link. The receiver
       loses the framing and takes a payload flit as a header.
     - high
     - The flit's spare bits carry ``head``, ``tail`` and ``err``. The router ends a cut packet
       with a tail that has ``err`` set, the block discards eject flits after its reset until a
       head, and a packet that a new head cuts short is discarded.
     - ``+test=reset_mesh``, ``model/message.m`` with a reset of one side
     - passed (bench in the CI run at commit 295ef59, ``make model``)
   * - C6
     - The receive notification reaches the core before the data. A core pops it and reads its
       buffer while the last beats are still in the write path or held by ``mwr_ready``.
     - high
     - The message's count of missing packets goes down only when a packet's last write beat
       has been accepted at the core port, so the notification follows every byte.
     - every run, since the bench checks core memory at each notification pop, in particular
       ``+test=backpressure`` with ``mwr_ready`` low around the last beat
     - passed (bench in the CI run at commit 295ef59, ``make model``)

Review of the revised plan after the first full pass
----------------------------------------------------

The revised sections of the plan (size, admission cost, ejection, floorplan, clock and power,
revision B) were read against the requirements by a reviewer who had no part in them, hunting
faults against the budgets and limits. The reviewer recomputed the outline, the eject latency,
the slice credit loop and the insertion sums, and found these faults.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R12
     - high
     - Admission adds a request flit and a reply flit to every message. With every slice
       sending 64-byte messages the port carries one data packet every six cycles one way
       (83.3% of the requirement's one every five) and every seven with every slice also
       receiving (71.4%), while the workload's figure counts control flits and reads 1.0000.
     - The bench reports the data rate beside the flit rate. The specification works through
       designs at lower control cost and chooses eager single-packet messages (sent without a
       request, completed on the receiver's grant), which reach one data packet every five
       cycles one way and every six both ways; no design that keeps the guarantees of the
       cases below reaches five both ways (section "Admission cost and throughput").
     - ``+test=single_slice +data_rate`` (64-byte messages one way and both ways), the
       workload's data-flit figures, ``model/message_eager.m`` and its three broken variants
     - partly done: the request design measured 0.1667 data packets per cycle one way and
       0.1427 both ways. With the eager design built (reviewed below, bench 16 of 16) the bench
       reads 1.0000 data flits per cycle one way and 0.8343 in, 0.8327 out both ways, one
       64-byte packet every six cycles both ways. Five cycles both ways stays missed, as the
       specification explains
   * - R13
     - high
     - A head register as the staging FIFO's output stage, with the router credit returned when
       a flit leaves the FIFO, adds a cycle to the block's share of the router's credit loop.
       A router that takes its published 5 cycles then sees a 9-cycle loop against
       ``EJ_DEPTH`` = 8, and one VC runs at 8/9.
     - The router credit is returned when a flit enters the head register, which becomes a
       slot that the router does not count, so the block's share stays 3 cycles.
     - ``+test=single_slice +ej_credit_delay=5``: block share 3 cycles, loop 8, 1.0000 flit
       per cycle; with the credit moved back to the head register's exit the same run reads
       0.8890 and fails
     - passed with the eject pipeline RTL (bench 16 of 16)
   * - R14
     - high
     - M8 straps at 21.6 um pitch and 5.4 um offset leave no M8 pair over the channel between
       slice rows 1 and 2. The channel's M6 straps run parallel to M8 and its M7 stubs cross
       nothing, so the centre cross is fed sideways over about 156 um of M6 and its 16 mV
       budget is gone at 0.34 mA.
     - M8 pairs are placed from the floorplan, one over the middle of every channel and band,
       and the regions get their own M5, M6 and M7 straps that reach them.
     - ``signoff run`` IR check of the top, with the drop map read at the centre cross
     - open: grid built (``flow/ni_top/pdn.tcl``), the routed top's IR not yet measured
   * - R15
     - medium
     - A slice skew of 40 ps cannot hold by construction. SRAM clock pins sit a leaf stage early
       for hold (24 to 44 ps at SS), and a clock gate is about 31 ps slower than a buffer at the
       same depth, at least 55 ps before any placement spread.
     - Branches balanced by delay, the SRAM advance counted in the slice's skew, and a budget
       of 55 ps in the slice, 25 ps between slice pins and 20 ps between the top's registers
       and the slices'.
     - our flat insertion and skew script at every corner, at the tree stage and on the final
       layout
     - open: the slice's registers spread over 110.7 ps at SS after its tree and sit 290.1 ps (mean) below its pin (run slice-r3, flow's clock report), see
       ``runs/clock_trees.rst``

Eject pipeline change
---------------------

The change puts a head register at the end of each VC's staging FIFO, returns the router's
eject credit when a flit enters it, and builds the steering register once for each column. We
read it against the specification's Ejection, Credit loops and buffer depths, Eject latency and
Resets sections and the interface's router eject port and reset rules, and worked these cases
cycle by cycle and in simulation: a flit arriving while the FIFO is empty and the head is full
and not steered, the head steered and refilled in the same cycle from the FIFO and from the
input register, a full FIFO of 8 behind a waiting head (9 flits of one VC in the block), both
VCs eligible together, a flag reaching zero on the send of the last credit, flits dropped before
the first head, and mesh resets in mid-traffic, some with a flit in the head register and
more in the FIFO. None of them loses, doubles or misplaces a credit or a flit. The registered
flag always equals a non-zero count, so it is never stale, and the two steering copies never
load together. The block's share of the router loop is 3 cycles, the top-to-slice loop 5, and
the eject latency 19 cycles.

The simulation used a bench of ``ni_top_eject`` alone that is not kept in the repository. Its
router takes 5 cycles from a credit pulse to the flit it pays for, its slices drain at random
rates, and it resets the block 30 times in mid-traffic. It checks credits against flits after
every drain, the router's count against ``EJ_DEPTH``, each slice FIFO against ``FLIT_DEPTH`` and
the order of every slice and VC. It passed at ``FLIT_DEPTH`` 5 and 8 over five seeds, and it
failed on four altered copies of the block (credit owed on a free head, credit on steering,
head valid kept through reset, flag set after the last credit is spent). The credit-on-steering
copy gave 200 flits in 224 cycles, the 8/9 rate of R13.

Two faults were found, both outside the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - E1
     - medium
     - The message model still returns the router's eject credit when a flit is steered out of
       the staging FIFO (rule "top steers flit to slice" in ``model/message.m``), and its
       invariant "eject credits are conserved" adds the router's credits to the FIFO's
       occupancy. It cannot reach the state that the RTL now allows: VC 0's head register
       holds a flit for a slice with no credit, and the 8 credits returned for the flits that
       entered the head register have let the router fill the FIFO behind it, 9 flits of VC 0
       in the block. The change's credit point is therefore
       not model-checked, while the specification's Verification section and
       ``doc/model.rst`` still say the model covers link credits with the top's steering.
     - The model gains a head slot for each VC, with the credit returned as a flit enters it,
       and its credit check counts the FIFO without the head slot.
     - ``make model`` after that change
     - fixed: the model has a head slot for each VC with the credit returned as a flit enters it,
       an invariant that the staging FIFO stays within ``EJ_DEPTH``, and a cover point for a full
       FIFO behind a waiting head (18,413,099 states, every cover point reached); the broken
       variant with the credit on steering fails. The eager model still returns the credit on
       steering
   * - E2
     - low
     - The specification's Ejection section says that in run top-r2 the decision "read the
       staging FIFO and the counters directly". The flags ``slice_credit_ok`` were registered
       already in that RTL and are unchanged by this change, and the path recorded for that
       run starts at the staging FIFO's read pointer. What the head register removes from the
       decision is the FIFO read and the bypass from the input register.
     - Reword the sentence to name the FIFO read and the bypass, not the counters.
     - reading of ``rtl/ni_top_eject.sv`` at HEAD
     - fixed in the specification's Ejection section

Bench runs at ``FLIT_DEPTH`` 5 on the working tree with the change: ``+test=latency`` gives
``eject_latency_cycles`` 19, and ``+test=single_slice +ej_credit_delay=5`` gives one flit per
cycle each way with ``eject_credit_block_cycles`` 3 and ``eject_credit_loop_cycles`` 8.
``+test=reset_mesh`` and ``+test=workload`` pass. Not checked: the timing of the new decision
path and of the head register's clock-gate enable, which still hang on the decision, whether
synthesis keeps the two steering copies apart, and the 620 um run to slices 3 and 7.

Eager admission change
----------------------

We read the specification of the change, the text that landed in commit e71ef43 apart from
its Injection sentence, which was corrected after this review (spec.rst sections Message flow, Send engine, Receive
engine, Injection, Eject latency, Admission cost and throughput, Sequence numbers, Request
timeout and Verification, and interface.rst Eager header, Message protocol, Eager messages,
Receive side rules, Ordering and shared resources and the slice registers). We also read the
eager section of doc/model.rst, the requirements and the six cases of the design review. On
the RTL side we read the change that landed in the same commit in ni_send_admit, ni_send_packet,
ni_send_reader, ni_rx_frame, ni_rx_admit, ni_rx_drain, ni_rx_msg_table, ni_rx_engine and ni_slice_regs. We
only skimmed model/message_eager.m itself.

Cases worked by reading the RTL:

* Send completion ordering. A slot retires only in ``STATE_GRANT`` with ``slot_sent`` set and
  no pending re-read.
* Answers that arrive in ``STATE_EAGER`` are ignored.
* The request timer starts when the eager head is pushed.
* A refuse or timeout request cannot overtake the eager tail, because requests go out only
  between packets.
* A re-read clears ``slot_sent``, so the completion waits for the kind 0 tail.
* Sequence numbers are spaced 5 cycles apart (``seq_hold`` loaded with 4).
* The per-VC result holder, ``tail_seen`` and the late queue for results and drops arriving
  before, with and after the tail. This includes a drop at the queue front that overtakes an
  earlier eager result, and a cut followed by an eager head.
* The eager open with its packet pending, and the failed open.
* VC waits on the reply queue and on slots.

A grant that arrives after ``REQ_TIMEOUT`` gives a re-read and a second reservation. This is
the admitted-twice outcome that the Request timeout section accepts when the register is set
below its bound, so we did not list it.

We simulated with a scratch testbench,
``/var/cache/laberge-ni/review_eager/scratch/eager_review_tb.sv``. It is built from the unit
receive-engine bench's drivers and monitors, with Verilator 5.046 on 2 threads. It ran these
cases:

* an uncontended eager packet;
* an eager packet behind a request on its channel;
* a damaged eager packet dropped on a full reply queue;
* a granted eager packet with an ``err`` tail in three arrival set-ups;
* an eager packet refused on a full message table.

In the last two cases the bench's own expected addresses were wrong, so its memory checks
there do not count. Only these results from those cases count: each damaged eager packet got a
status 4 notification, the refused packet got a refuse, and no slot or entry stayed held and
no assertion fired. We stopped the full-bench build (``+test=eager``, ``latency``,
``data_rate``) at the time box, so no signoff or bench run was made.

Author's decisions:

1. **Bypass of an empty request queue.** Safe. The bypass is taken only when the queue is
   empty, so order is kept, and commands keep their priority. It is what makes the uncontended
   case meet. In the trace the eager head is on ``ej_flit`` at 53, stage 4 and the tail meet at
   the check stage at 60, and the last beat is at 67, as for a data packet. The new path runs
   from the pop-stage VC multiplexer through the candidate compares to the pipeline
   clock-gate enable. Its timing is unchecked.
2. **Late queue of 4.** Safe by argument. A late push needs one eager packet, which is at most
   one per 5 popped flits. The queue drains in every cycle without a check-stage push, and
   such pushes are at most 2 in 5 cycles. The queue costs a cycle, see A2.
3. **Result before tail, 2 cycles.** Correct as stated. A result after the tail costs 3, see A2.
4. **Damaged tail counted twice on a drop or open-key refuse.** Not what the interface says,
   see A1.
5. **Failed tail before the grant.** Safe and as the interface says (entry closed with status 4,
   nothing written). The sender posts status 0 on the grant, as the specification accepts for
   a granted packet lost to ``err``.
6. **Injection contradiction.** The RTL starts a packet on its head, as the Credit loops
   section and the interface say. This is safe for eager messages because completion needs
   both the grant and ``slot_sent``. The Injection sentence is wrong, see A3.

.. list-table::
   :header-rows: 1
   :widths: 4 8 44 24 12 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - A1
     - low
     - The receiver's reply queue holds 4 answers (``reply_ready`` held low). One eager packet
       (channel 5, 40 bytes) arrives with ``err`` on its tail and is dropped at the request
       queue front. ``request_drop`` gives one discard, and ``check_discard`` (eager end with
       ``check_error``) gives a second. ``discard_pulse`` fires twice (scratch bench: "one
       damaged eager packet counted 2 times"). The interface's Receive side rules say such a
       packet is counted in ``ERR_COUNT`` once, whatever the admission result. An open-key
       refuse (``eager_duplicate``) with an ``err`` tail counts twice in the same way.
     - The interface's Receive side rules and the specification's CRC section now state the
       sum: one count for the damage, and one more for a drop or an open-key refuse, 2 in all.
       The RTL is unchanged.
     - ``+test=eager``: an ``err`` tail on a full reply queue (``eager_answer_dropped``) and
       with the key of an open entry (``eager_open_key``), each read through the register port
       as an increase of exactly 2
     - fixed in the documents
   * - A2
     - low
     - An eager head comes right behind a request on its channel, on one VC with no other
       traffic. Cycles from the scratch trace:

       * request head on ``ej_flit`` at 108, eager head at 109;
       * request taken at 110;
       * eager candidate blocked 111 to 113 and taken at 114;
       * eager tail in the check stage at 116, with no result, so it waits;
       * result in stage 4 at 119, which is ``late_good`` into the late queue;
       * ``drain_valid`` at 123. From the RTL, and not in the trace, the record moves from the
         late queue into the drain queue at 120, ``head_loaded`` is set at 121 and the drain is
         taken at 122;
       * last beat at 129, against 67 - 53 = 14 cycles alone.

       That is 6 cycles more for a 3-cycle hold. The Eject latency section states the hold
       plus one cycle ("by up to 4 cycles, ends up to 5 cycles later"). At a 4-cycle hold the
       RTL gives 7. This is contention, so the 20-cycle bound is not broken.
     - open. Push a good late result straight into the drain queue when the check stage does
       not push, and keep the late queue for the collision. Or load the drain from
       ``result_dest`` when it is free and the queue empty, as ``take_check`` does. Otherwise
       correct the figure to the hold plus 3.
     - ``+test=latency`` with an eager head behind a request on its channel, against the
       stated figure. Scratch bench case L.
     - shown in simulation
   * - A3
     - low
     - spec.rst Injection says the arbiter "starts a packet only when the mirror holds the
       packet's tail". Credit loops and buffer depths and the interface say it starts on the
       head, and ``ni_top_arbiter`` starts on the head. A verifier who works from the
       Injection section would expect no eager grant before the sender's own tail is pushed,
       but that ordering does occur. The RTL handles it (completion waits for ``slot_sent``).
     - Correct the Injection sentence to the head.
     - document review
     - fixed in the specification's Injection section

Revision B change
-----------------

Revision B adds the payload CRC-32. We read it as ``eco/revb.patch`` at commit ``f28a616``
(the patch and the RTL are the same at ``c061bae``), applied by ``make revb-tree`` to a copy of
the tree. On the document side we read the revision-B paragraphs of the requirements and the plan,
the specification's Revision B section with its Request timeout and Eject latency sections, the
interface's header tables and Receive side rules, ``model/message.m``, ``model/message_eager.m``
and ``doc/model.rst``. On the RTL side we read ``ni_crc32``, ``ni_rx_crc``, the patched
``ni_rx_drain``, ``ni_rx_frame``, ``ni_rx_engine`` and ``ni_send_packet``, and the parts of
``ni_rx_msg_table``, ``ni_rx_admit`` and ``ni_send_admit`` that a damaged packet reaches. On the
bench side we read the CRC cases in ``tb/ni_tb.sv``, the router model's damage and the reference
model's header and notification checks.

The message models have no CRC. For them a mismatch is a packet with an ``err`` tail, and the
RTL joins the two into one flag (``check_error``) in the check stage, so the models' err-tail
cases stand for it.

Cases worked by reading the RTL, with bench runs where noted:

* **Damaged last packet of a message.** The specification asks for one notification with status
  4, the packet counted as arrived, its slot freed and nothing written, within the 20-cycle
  bound. The mismatch clears ``check_good``, so no drain record is made. ``release_check`` frees
  the slot in the check stage, ``check_update_valid`` with ``check_arrived`` sets the entry's
  error flag and brings its count to zero, and ``check_discard`` counts it in ``ERR_COUNT``.
  The entry closes with status 4. Uncontended, the notification is on ``dsc_cpl_valid`` 18
  cycles after the damaged head is on ``rt_ej_flit`` (B4).
* **Damaged packet after an entry timeout.** The interface discards and counts a packet whose
  entry has closed, with no second notification. The closed entry misses the lookup, so the
  packet ends without a hit and is discarded, counted and its slot freed, with nothing written.
  A head looked up before the close keeps the entry open through its pending count, and the
  damaged packet then counts as arrived. The entry closes with status 3 while packets are
  missing, or status 4 when it was the last, as for an ``err`` tail. The CRC cases have no such
  packet.
* **Damaged packet during a mesh reset.** Everything in flight is dropped without a
  notification. The reset clears the stage register, the check stage, the eager holders, the
  slot map and the message table. ``ni_rx_crc`` has no reset, but no stale value is used: the
  running value restarts from all ones on payload beat 0, the expected value is loaded by the
  packet's own head and ``check_vc`` by its tail, and flits before the next head are dropped.
  The send engine loads a packet's CRC again before its header can be pushed. A ring reset
  alone reaches neither engine. ``+test=reset_mesh +seed=6 +crc`` passes with the CRC cases
  after the resets, but no damaged packet is cut by a reset, and the four-state reset check
  does not build (B2).
* **Damaged eager packet (kind 5).** The rule is that of an eager packet with an ``err`` tail.
  All three orders are handled (result held before the tail, result meeting the tail in the
  check stage, tail first with ``tail_bad``). A grant gives status 4 with nothing written
  (``eager_close`` or ``result_failed``), and any other answer frees the slot. ``ERR_COUNT``
  counts the packet once, except after a drop or an open-key refuse (B3). Uncontended, the
  notification comes 18 cycles after the head for 64-byte and 20-byte packets.
* **Damaged packet under write back-pressure.** The discard does not wait for the drain. The
  slot is freed and the count goes down in the check stage, while the notification still
  waits for every other packet of the message to be accepted at the write port (C6). The CRC
  cases hold ``mwr_ready`` at 60% with stalls of up to 32 cycles, and pass after ``ooo``,
  ``backpressure`` and ``reset_mesh``.

On the send side a kind 0 or kind 5 header is pushed only once ``crc_busy`` has cleared, one
cycle after its packet is complete or two for a short one. The staging half is not refilled
before its packet is pushed, so a header's ``crc`` always belongs to its own payload. We found
no fault in the RTL.

The send side read above is that of the patch at ``f28a616``. To keep the base's send rate, the
patch now folds each beat into the CRC as it is written to staging and keeps the result with its
packet's header fields, and a short packet's zero flits are folded as its header is pushed;
``crc_busy`` is gone. That version was first read only by its writer. At synthesis (OpenSTA at SS,
ideal clock, no wires) its CRC paths are the slice's latest, 745 ps at the inject FIFO entries
against the base's worst of 613 ps.

We then read that version on its own, applied to a copy of the tree at ``8af3f71``. We read
``ni_send_packet`` and ``ni_crc32`` against the specification's CRC section and worked example,
the interface's header tables and read response rule, and the revision-B paragraphs of the
requirements and the plan, with ``ni_send_reader`` and ``ni_send_admit`` for the order of beats
and for when they are dropped. The fold is right as long as each packet's beats are written in
order from beat 0, with no beat of another packet between them. The reader gives that, because
responses return in request order, every read of a message starts at beat 0, and a rejected
message stays rejected until its slot retires. The kept value is loaded at the same edge as
``stage_complete``, and a complete half is never refilled, so a header always takes its own
packet's value. The zero-flit advance follows ``~stage_last_beat`` (three, two or one zero
flits after a last beat of 0, 1 or 2). The cases worked are listed in B6. A scratch Icarus bench
of ``ni_send_packet`` alone, not kept in the repository, checks every data and eager header's
``crc`` against the CRC of its message's bytes and of the four flits sent. Four seeds of 200,000
cycles checked 98,813 headers without an error, and five altered copies of the module (the
zero-flit count inverted, no start value on beat 0, the running value in place of the kept
one, the other half's kept value, no byte mask in the fold) each failed.

We built the bench as ``make revb-bench`` does, with the Verilator options of ``eco/revb.mk``
and 2 threads, but compiled it at -O0, because the compile of the largest model file at -O1
was stopped twice when the machine ran out of memory. All twelve runs of the design file pass
with the specification's figures (eject latency 19 cycles, 1.0000 flit per cycle). Runs
outside the design file:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - result
   * - ``+test=ring +crc``
     - fail, 5 errors (core 6 writes a byte a second time), 1 duplicate grant
   * - ``+test=ring +crc +seed=3``
     - fail, 4 errors of the same kind on core 7, 3 duplicate grants
   * - ``+test=crc``
     - pass, with 2 duplicate grants
   * - ``+test=reset_mesh +seed=6 +crc``, ``+test=backpressure +seed=3 +crc``
     - pass
   * - probe copy, ``REQ_TIMEOUT`` 4095 set at the start of the CRC cases: ``+test=ring +crc``
       at seeds 1, 3, 5 and 6, and ``+test=crc``
     - pass, no duplicate grant
   * - probe copy, ``+test=probe_crc_latency`` (one message at a time, 24 messages)
     - pass. Damaged single or last packet: 18 cycles from the head to ``dsc_cpl_valid``.
       Good 64-byte packet: last beat at 18 (aligned) and 19 (unaligned)

The probe copy is a scratch copy of the revision-B tree
(``/var/cache/laberge-ni/review_revb/scratch/tree_probe``), not kept in the repository. It
prints slice 6's answers, lookups, check stage and free-slot flag, the top's VC 0 head register
while it is blocked, and the heads, write beats and notifications of cores 0 and 1.

The second write in ``+test=ring +crc`` comes from the bench. Message 202 goes from core 6 to
its own channel 90 as one eager packet of 64 bytes, and its trace reads:

* eager head leaves the block at 19240, its grant is on ``rt_ej_flit`` at 19594;
* from 19597 to 19692 the top's VC 0 head register holds a flit for slice 7, whose
  ``slot_free_valid`` is low, so the grant waits behind it;
* the grant reaches slice 6's answer register at 19710, but ``REQ_TIMEOUT`` (512, its reset
  value) has expired, and a request leaves at 19724;
* the request meets the entry, which is still open (its only notification comes at 21113),
  and the grant leaves at 19922. The kind 0 copy leaves at 20168 and is looked up at 20194;
* it is written over the eager copy at ``0xb000db0`` to ``0xb000df0`` from 21000 to 21108,
  and the single notification (status 0, offset 3503) follows at 21113.

The RTL does what the Request timeout section says happens below the bound. The ``ooo`` test sets
``REQ_TIMEOUT`` to 4095 on every slice before its own traffic, and the CRC cases inherit that
value only when they follow it.

.. list-table::
   :header-rows: 1
   :widths: 4 8 44 24 12 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - B1
     - medium
     - The CRC cases hold the core write ports back (60% ``mwr_ready``, stalls of up to 32
       cycles) but leave ``REQ_TIMEOUT`` at whatever the test before them set. After
       ``+test=ring`` it is 512, below the bound of the specification's Request timeout section
       when a slice keeps its slots full. An eager grant that waited behind slice 7's flit
       arrived after the timeout, and the message was admitted twice (trace above). The ring run
       fails with 5 errors at seed 1 and 4 at seed 3, and ``+test=crc`` passes only because its
       2 duplicate grants met closed entries. The Request timeout section does not list this
       outcome (a repeated request that meets the still-open entry, with the data written twice
       under one notification).
     - The CRC cases set ``REQ_TIMEOUT`` to 4095 on every slice and check that no grant is
       duplicated. The Request timeout section lists the third outcome.
     - ``+test=ring +crc`` at seeds 1, 3, 5 and 6 and ``+test=crc`` at seeds 1 and 2: pass, 0 duplicate grants
     - fixed in ``eco/revb.patch``
   * - B2
     - medium
     - ``make reset-xcheck`` on the revision-B tree stops before simulating: Icarus 13.0 gives
       "rtl/ni_crc32.sv:33: sorry: packed array parameters are not supported yet". The
       four-state check cannot show that the CRC flops without reset (``expected``,
       ``running`` and ``check_vc`` in ``ni_rx_crc``, and ``crc_state`` and the staged CRCs in
       ``ni_send_packet``) stay away from the control outputs after reset.
     - Build each output bit's mask in ``ni_crc32`` without a packed two-dimensional parameter,
       for example from a function that returns one row for each ``genvar``.
     - ``make reset-xcheck`` in the revision-B tree: RESET XCHECK PASS, and its bad input fails
     - fixed in ``eco/revb.patch``
   * - B3
     - low
     - A1 also applies to a CRC mismatch. A damaged eager packet that is dropped on a full reply
       queue, or refused because its key has an open entry, is counted in ``ERR_COUNT`` twice
       (``request_drop`` or ``eager_duplicate``, and ``check_discard``). The specification's CRC
       section says once. The CRC cases cover grant, full-table refuse and reject only.
     - The sum of A1, stated in the patch's Receive side rules and in the CRC section, and a
       damaged eager packet on a full reply queue in the CRC cases. A damaged packet refused on
       an open key is covered by the ``err`` tail case of A1 only, since the RTL joins the two
       into ``check_error``.
     - CRC cases (``crc_eager_dropped``): ``ERR_COUNT`` up by exactly 2 after the drop
     - fixed in ``eco/revb.patch``
   * - B4
     - low
     - The requirements ask for the error completion within the 20-cycle bound. Neither the
       specification nor the bench gives its time. ``+test=latency`` measures good packets only.
       The probe run measured 18 cycles.
     - The CRC check section states 18 cycles. ``+test=latency`` sends 24 damaged packets one
       at a time (eager, single kind 0 and last of a message) and fails when ``dsc_cpl_valid``
       rises more than 20 cycles after the damaged head.
     - ``+test=latency`` on revision B, 18 cycles in each form
       (``error_completion_cycles``)
     - fixed in ``eco/revb.patch``
   * - B5
     - low
     - The patch leaves ``doc/interface.rst`` as in the base. Its header tables still say that
       ``crc`` is zero in this revision, and its Receive side rules do not list a CRC
       mismatch. A verifier who works from the interface would not expect status 4 or an
       ``ERR_COUNT`` step for a damaged packet.
     - The patch adds the ``crc`` field's content and the mismatch rule to the interface.
     - document review
     - fixed in ``eco/revb.patch``
   * - B6
     - none
     - No fault found in the send-side fold in the cases worked. In each the header's ``crc``
       equals the specification's CRC over the four payload flits as sent:

       * a short last packet of one, two and three beats, with the bytes past ``pkt_bytes``
         masked in the fold as in staging and the zero flits folded at the header push;
       * a full 64-byte eager message;
       * back-to-back packets, the next packet's beats (its last beat included) folded while
         the previous header is pushed;
       * a read gap in mid-packet, and inject FIFO back-pressure during a push;
       * a reject in mid-packet, where the next message refills the half from beat 0, and a
         complete staged packet dropped;
       * a mesh reset during a fill and during a push;
       * packets on both VCs, which share the staging buffer and never interleave their flits;
       * an eager packet that loses its eager mark and goes as kind 0 with the kept value;
       * the first packet after reset, where the running value has no reset and beat 0 starts
         from all ones.
     - None needed.
     - the header ``crc`` checks of the top and slice benches, and a scratch Icarus bench of
       ``ni_send_packet`` (not kept)
     - no fault found
   * - B7
     - low
     - Third reading, of the CRC restructured for timing (head registers on the read response
       buffer and its information queue, the receive data term carried with its flit, per-VC
       state trees and a compare at the tail's write). The Logic depth section gives the
       compare as one XOR level and a 32-input AND from registers, but the advanced value is no
       register. The path runs from ``running`` through the state tree (five XOR levels), the
       XOR with the kept value, the compare with the term, the AND, the VC choice and the OR
       with the tail's error flag into ``check_error``, and the synthesis arrival table has no
       row for it.
     - State the path's depth in the Logic depth section and add the ``check_error`` arrival
       to the table.
     - document review; run revb-f1 meets setup at SS on the routed slice by sign-off
     - open
   * - B8
     - none
     - No fault found in the restructured CRC in the cases worked: the head register's refill
       on a pop with one entry (with and without a push), a push into an empty buffer, pops and
       pushes with two or more entries, reset and the test enable; the byte count kept at the
       response's buffer position, written one cycle after the issue and before the earliest
       response; the data term travelling in the flit's FIFO word and stage register with both
       VCs interleaved, a cutting head, a reset in mid-packet and a mesh reset; the compare of
       each VC in the tail's cycle and a next head of the same VC; a first beat and a short
       last packet; a CRC error on a message's last packet, after an entry timeout and during
       a mesh reset. The slice synthesis table of the specification gives 14,227 flops, while
       the flow's synthesis of run revb-f1 counts 14,862 and the registers that the patch adds
       come to about 850. The table needs a new ``make revb-synth-area`` run.
     - None needed for the RTL.
     - ``+test=latency`` (19 cycles, error completion 18), ``+test=ooo +seed=2 +crc`` and
       ``+test=reset_mesh +seed=6 +crc`` (16 damaged, 16 with status 4), the slice's three runs
       (8 and 8)
     - no fault found

The third reading (B7, B8) did not check the other nine runs of the top's design file, the
bench at ``FLIT_DEPTH`` 8, ``make reset-xcheck`` on the revision-B tree, the scan capture of the
head registers, a damaged ``crc`` field with a good payload, or a mesh reset aimed at a damaged
packet in the stage register or check stage.

Not checked in the second reading: the timing of the compare, whose result now also drives ``take_check``, the drain
gate and, through ``result_failed``, the message table's entry open. The latest arrival of 571
ps was measured before eager admission. We also did not check a damaged ``crc`` field with a
good payload, the bench at ``FLIT_DEPTH`` 8, the slice-level bench or synthesis.

Read-after-grant change
-----------------------

The change reads a message of more than 64 bytes from core memory only after its grant, the
oldest granted message first, while eager packets and send completions keep descriptor order.
It also gives the reply queue 8 places, counted with a reservation for every request or eager
head in the channel pipeline, and makes the inject arbiter's pick in a start's cycle rank the
slices after the one starting.

We read the documents as they stand after commits ``e3ae412``, ``31b6744``, ``c503246`` and
``c2fe834``: the interface's Message protocol, Eager messages, Sequence numbers, Receive side
rules and Ordering and shared resources sections, and the specification's Message flow, Send
engine, Receive engine, Injection, Core read latency, Admission cost and throughput, Sequence
numbers, Request timeout and Verification sections with its Eager cases and Data rate. We read
the integration notes' core rules and ``REQ_TIMEOUT`` paragraph, the Admission window model
section of ``doc/model.rst`` and ``model/message_window.m`` (the reader, the stuck-table
test, the entry timeout and the checks). On the RTL side we read only the diff of the mend
(``ni_send_admit``, ``ni_rx_admit``, ``ni_rx_pkg``, ``ni_top_arbiter``) and the reader's start
and slot choice in ``ni_send_reader``, to see which of the orders that the documents leave free
the design takes. We ran ``message_window`` (50,344 states, 1 s, no error) and its two broken
variants, which fail with the expected messages.

Cases worked by reading:

* **Refused earlier message, granted later one, same slice.** Message 0 (256 bytes) is refused
  by a full table, and message 1 (256 bytes) is granted. The reader passes over message 0,
  reads message 1 after its grant and sends it. Message 1's entry frees on its last write beat,
  so a table that message 1 filled can grant message 0 on its next request. Message 1's tail
  is in its inject FIFO long before its completion, which waits for message 0's (W4). This is
  the model's first trace with the new rule.
* **Eager message behind a request-first one.** The eager packet is read and sent at once and
  its grant may come first. Its receiver entry opens and closes on its own, and only its send
  completion waits for the older slot.
* **Eager message ahead of a request-first one.** The eager packet may still be staged when the
  later message's grant comes. It waits for nothing but inject FIFO room, so the granted data
  behind it is not held by an answer.
* **Re-read after a lost eager mark.** After a refuse, the grant of the request gives a kind 0
  packet read through the same path as a granted message. After a timer that ran out, a grant
  that reaches the sender before the request has left answers the eager packet in the RTL,
  which the documents do not say (W3). A grant that comes after the request has left is taken
  as that request's grant, and the copy is written again under one notification or discarded,
  the outcome that the Request timeout section accepts below its bound.
* **Grant before a repeated request leaves, message of more than 64 bytes.** Only a request is
  sent from the request state, so the grant withdraws the queued request and the data is read.
* **Completions in descriptor order while data goes out of order.** Slots retire in descriptor
  order, so the core sees completions in that order. A message whose data has been delivered
  can wait without bound for an earlier refused message, and a mesh reset of the sender then
  drops it without a completion (W4).
* **The receive side and ``ERR_COUNT``.** The receiver finds an entry by source and sequence
  number, and the mesh already delivers packets of different messages in any order, so a data
  packet of a later message ahead of an earlier message's grant changes nothing at the
  receiver. No new ``ERR_COUNT`` step comes from the change, once W3's case is stated.
* **Number reuse with data sent late.** A message keeps its window slot until its last tail is
  pushed, so its slice gives out at most three more numbers before that, and the wrap is
  still at least 327,680 cycles after the data leaves.
* **Reply queue reservation.** Five requests in a row fill the channel pipeline (stages 0 to 4)
  with five reservations. With 8 places a sixth request is dropped only when at least three
  answers wait in the queue, so a drop needs a backed-up inject side, as intended.
* **Request timeout with 8 places.** We recomputed the bound: 2 x 363 + 4 + 12 + 7 + 8 x 74 +
  8 x 4 x 74 = 3,709 cycles at ``FLIT_DEPTH`` 5 and 4,141 at 8, which leave 330 cycles for
  ``T_mesh`` at depth 5 with the largest ``REQ_TIMEOUT`` and none at depth 8, as stated (W2).
* **Inject pick after a single-flit start.** Slices 0 and 1 both show a head on VC 0 and slice
  0 starts a request. The pick made in that cycle ranks from slice 1, so slice 1 starts next,
  and after every start each other slice with a head starts before the starter again. This is
  the one packet from each other slice that the Request timeout section counts.
* **Sentences that still state the old rule.** We searched all of ``doc/`` for data in
  descriptor order, reads before the grant and a reply queue of four. What remains is listed
  in W5 and W6. The early-retry case still counts the reply queue as three answers, which holds
  because that case sends nothing else.

.. list-table::
   :header-rows: 1
   :widths: 4 8 44 24 12 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - W1
     - medium
     - A granted message can now wait after its grant for its own reads and for up to three
       older granted messages of its slice, and the documents give no bound for that time. All
       eight slices send on both VCs, so a slice starts a packet every 80 cycles. A message
       granted behind three older 16 KiB messages waits 3 x 256 x 80 = 61,440 cycles for them
       and 20,480 for its own 256 packets, 81,920 cycles in all, past the 65,536 cycles of
       ``MSG_TIMEOUT`` at its reset value. Its entry closes with status 3 while its sender
       completes it with status 0, which is the loss that the change is meant to rule out.
       The Receive side rules require ``MSG_TIMEOUT`` x 64 to exceed this time, but neither
       document derives it, and the integration notes do not ask software to raise
       ``MSG_TIMEOUT``. The window model takes the timeout to be longer than any bounded wait,
       so it does not cover this. The same wait existed in descriptor order, so the gap is
       older than the change.
     - Derive the grant-to-last-lookup bound in the specification (window, message length,
       arbiter share, read latency) and give the ``MSG_TIMEOUT`` setting in the integration
       notes, or limit the length for which the rule holds.
     - document review, then a bench case with three long granted messages ahead of a
       fourth under full load
     - open (question)
   * - W2
     - medium
     - The reply queue's two terms in the Request timeout bound are 370 cycles a place. Four
       places left 1,810 cycles for ``T_mesh`` at ``FLIT_DEPTH`` 5 and 1,366 at 8. Eight
       leave 330 at 5 and none at 8 (4,209 against the register's 4,095), so at a depth that
       the requirements accept, a slow answer can admit a message twice. Six places keep every
       drop behind a waiting answer and leave 1,070 and 626 cycles, and seven leave 700 and
       256. The documents do not say why 8 was chosen over these.
     - State the reason for 8 in the Receive engine section, or take the smallest size that
       keeps drops off an empty queue and redo the bound.
     - Request timeout arithmetic; ``+test=admission`` with five requests in a row
     - closed: the reply queue holds 7 places, the smallest that answers a burst one a cycle
       in full, and the Request timeout section gives the reason and the 700 and 256 cycles
   * - W3
     - medium
     - An eager message's timer runs out and a request is queued, and the eager packet's grant
       reaches the sender before that request has left. The RTL takes the grant as the eager
       packet's, withdraws the request, posts status 0 and sends no kind 0 copy. The
       specification's Send engine says that a slot which lost its eager mark is read again
       after the grant of its request, and the interface's eager table lists only a grant for
       that request. The Message protocol says such an answer is taken, but not as what. A
       verifier who expects the re-read would flag the RTL's correct behaviour, and before the
       mend the bench's ``reset_ring`` run saw a kind 0 packet of an eager message that was
       never asked for again.
     - State in the Send engine bullet and the eager table that a grant reaching the sender
       before any request of the message has left answers the eager packet, with no re-read.
     - document review; ``+test=reset_ring``, which showed the case
     - closed: stated in the Send engine section and the eager table
   * - W4
     - low
     - The interface's Message protocol says that the send completion is posted when the
       last tail has entered the inject FIFO, and Message flow step 6 says it has already been
       posted then. A message of more than 64 bytes can now be sent in full while an earlier
       refused message holds its completion for any time. The sender-reset row of the
       ordering table names only eager packets, while such a message can be delivered and
       notified and then dropped without a completion by its sender's reset.
     - Say "once the tail has entered and every earlier descriptor has completed", and widen
       the reset row to every message whose data has left.
     - document review
     - partly closed: both completion sentences now wait for every earlier descriptor; the
       reset row is open
   * - W5
     - low
     - The ordering table's row for packets of one slice's messages covers eager packets and
       messages of more than 64 bytes. A kind 0 packet re-read for an eager message is in
       neither, so its order against the slice's eager packets is not given.
     - Name every kind 0 packet, a re-read included, as leaving after its grant in a free
       order.
     - document review
     - open (document fault)
   * - W6
     - low
     - Stale text after the change: the message model's size table in ``doc/model.rst`` gives
       the design's reply queue as 4; ``doc/model.rst`` opens with "two Murphi models" and the
       specification's Verification section with "three", neither naming the window model,
       and the introduction of this table also says two. The specification says that every
       counterexample becomes a bench test, but the window model's test (a table held full
       while one sender posts two long messages) is not among the bench runs.
     - Correct the counts and sizes, and add the window test to the Verification section.
     - document review
     - partly closed: the model document's reply queue, the Verification section's models and
       bench runs follow; the counts in this table's introduction are open
   * - W7
     - none
     - No fault found in how the window model's property matches the rule. Its liveness proof
       (from every state all messages can finish) and deadlock check carry the result. Its
       loss invariant can fail only through the stuck table of the old rule, because the
       timeout fires only when a staged packet waits for another grant, so with the new rule it
       holds by construction. The model's reader takes the oldest message whose data may leave,
       while ``ni_send_reader`` takes a granted message ahead of the descriptor pointer. Both
       orders are allowed and both are bounded by the window of 4, since no eager packet waits
       for an answer, but the model does not check the RTL's order. The quantitative half of
       the rule is W1.
     - None needed.
     - ``make model`` (``message_window``) and ``make model-broken``
     - no fault found

Not checked: any bench run or synthesis of the mended RTL, the RTL beyond the mend's diff, the
timing of the arbiter's new rank, the area of the four added reply places, and the mend's other
change in ``ni_rx_admit`` (a waiting register command keeps requests out), which the interface's
register section already describes and the documents' change does not touch. The window model
was run, but its rules other than the reader, the stuck-table test, the entry timeout and the
checks were only skimmed.

Read-ahead and discard change
-----------------------------

The change goes back to reading every message from core memory in descriptor order from its
take, ahead of its answer, so that the read latency overlaps the request's round trip. A
staged data packet still leaves only on its own grant. When the packet at the front of the
staging buffer (``header_staged``) belongs to a slot in ``STATE_REQ``, ``STATE_WAIT`` or
``STATE_RETRY`` while a granted slot has data to send (``slot_waiting``), ``ni_send_admit``
sets ``slot_drop`` and ``slot_resend`` for the front slot. Its in-order read is aborted, and its
staged packets and response buffer beats are discarded as a rejected slot's are. The mark
clears once no beat, staged packet or open read of the slot is left, and the re-read pick then
takes the slot after its grant.

The change was read as commits ``4268f23`` (documents) and ``86c00a4`` (RTL and unit bench)
against ``0937550``. On the document side the interface and the specification were read in
full, with the integration notes' Cores section, the Admission window model section of
*Protocol models*, ``model/message_window.m`` and the W findings above. On the RTL side
``ni_send_admit``, ``ni_send_reader``, ``ni_send_packet`` and ``ni_send_engine`` were read in
full, with the unit bench ``tb/unit/ni_send_engine_tb.sv`` and the send-side hunks of
``eco/revb.patch``. The unit bench passes at seed 1 (225,555 checks). The revision-B patch
still applies to the change at fuzz 0, with line offsets only.

Two scratch copies, not kept in the repository, were used besides. The first is the unit bench
with an answer delay for each message, so that answers can come out of descriptor order, and
two more checks: a slot retires with nothing staged or in flight, and no slot is allocated with
its drop mark set. The second is ``model/message_window.m`` with ``READ_AFTER_GRANT`` false and
one added sender rule that discards the front message's staged packets and marks it for a read
after its grant whenever a granted message of the same sender has data left. In that copy the
stuck-table test is off, because the discard is enabled in every state that the test looks
for, so the liveness proof carries the result.

.. list-table:: Scratch runs
   :header-rows: 1
   :widths: 50 50

   * - run
     - result
   * - window model with the discard
     - 46,815 states, no error, liveness proved. The same file without the discard fails with
       "message completed with status 0 was lost by the entry timeout" (12,114 states)
   * - two messages of 256 bytes, the first granted, refused or rejected 0 to 89 cycles after
       the second is granted, read latency 14, 270 pairs
     - pass, 250 discards, of which one each in the cycle of the first message's grant, refuse
       and reject
   * - 600 messages of 1 to 1,100 bytes, all answer kinds and bad descriptors, answer delays of
       0 to 199 cycles, read latency 1 to 14, stalls at every port, seeds 1 to 6
     - pass, 159 to 183 discards a seed. A granted message waits behind an undiscarded
       unanswered front for 1 cycle at most, the cycle of the discard. Seeds 3 and 5 also fail
       the bench's reset output check in cycle 0 (D8)
   * - three held 256-byte messages and a granted fourth, read latency 14
     - fourth header pushed 52 cycles after its grant reached the send engine, 3 discards (74
       cycles behind 1 KiB messages)
   * - lone slice, one VC, read latency 14, answers in order, 65 to 2,048 bytes, request round
       trip ``R`` of 12 to 46 cycles
     - no discard. One flit per cycle while ``R`` is at most 15P - 4 (D6)
   * - the same with 128, 256 and 1,024 bytes and every other answer 10 to 40 cycles later
     - discards and a lower rate than the rule before it for 128 and 256 bytes (D5)

Cases worked by reading the RTL:

* **Answer in the cycle of the discard.** ``drop_front`` is decided from the state before the
  edge. At that edge a grant makes the slot ``STATE_GRANT``, but the discard's assignment of
  ``slot_resend`` comes after the grant's in the same block and wins, and ``header_granted``
  is masked by ``slot_drop``. In the next cycle ``header_rejected`` is high and the staged
  packet is dropped, so nothing of the message leaves before its re-read. A refuse gives
  ``STATE_RETRY`` with both marks set. A reject gives ``STATE_REJECT``, whose retire condition
  is the one that clears ``slot_drop``, so the mark is clear before the slot is taken again.
  A timer that runs out keeps the mark.
* **Reader busy.** A discard aborts the reader only when it is reading the discarded slot in
  order. ``read_done`` then sets ``slot_read_done`` and the order pointer moves on. A read
  after a grant is never aborted, since its slot is in ``STATE_GRANT`` and cannot be marked. A
  reader busy with another message's in-order read finishes it, or that message reaches the
  front in its turn and is discarded as well.
* **Beats in flight and credits.** ``slot_beats`` counts a read from its issue to its beat's
  pop, and discarded beats are popped without waiting for staging, so the credits come back.
  A re-read starts only once ``slot_drop`` has cleared, so every beat of the slot that is
  written afterwards belongs to the re-read and starts at beat 0. A half that a discard leaves
  part-filled is never marked complete and is written over from beat 0 by the next packet,
  which is also where revision B restarts its CRC.
* **At most one discard.** A slot is marked only while not granted, and is read again only in
  ``STATE_GRANT``, which lasts until it retires. A discarded message has sent no packet, so the
  re-read sends each packet index once.
* **Eager packets.** A slot in ``STATE_EAGER`` is never marked and ignores answers until its
  head is pushed, so an eager packet is sent once. It now waits behind earlier staged data,
  which can wait for that message's answer. It holds no receiver entry while it waits, and its
  request timer starts at its head, so neither the table nor the Request timeout bound is
  affected.
* **Retire and completion.** A granted slot retires on ``slot_sent`` with ``slot_resend``
  clear. A marked slot clears ``slot_resend`` only at its re-read, which waits for the mark to
  clear, so no slot retires with data of a discarded copy left. Completions keep descriptor
  order.
* **Mesh reset.** ``slot_drop`` is reset with the rest of the window, and the core's read port
  takes the same reset, so no stale beat is left.
* **Discard and the push side.** The discard depends on the staged packet at the front and on the
  answer state only, not on ``inject_full`` or a reply, and it cannot coincide with a header
  push, since the front slot is not granted in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 4 8 44 24 12 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - D1
     - none
     - No granted message waits without bound behind data of a refused or unanswered message
       in the cases worked: the reader busy on the discarded or on another message, a re-read
       waiting for the discarded beats, eager packets at the front or behind, rejects, a mesh
       reset, an answer to the front slot in the cycle of the discard, and a full response
       buffer behind a full staging buffer. A front packet whose message waits for an answer is
       discarded in the first cycle in which a granted message has data left, and each slot is
       discarded at most once, so a granted message waits for at most three discards in a
       window of 4.
     - None needed.
     - unit bench, scratch runs above
     - no fault found
   * - D2
     - none
     - No data lost, sent twice, sent before its grant or sent from a discarded copy in the
       cases worked, and no slot retires with a beat or staged packet left. The scratch benches
       check every byte, packet index, grant before data, completion status and order, and the
       retire condition.
     - None needed.
     - unit bench, scratch runs above
     - no fault found
   * - D3
     - medium
     - The admission window model still checks the rule that the change replaces. Its header
       and *Protocol models* call ``READ_AFTER_GRANT`` true "the design", its check "staging
       buffer holds nothing that waits for an answer" holds only for that rule, and the model's
       decisions say that a message of more than 64 bytes is read only after its grant and that
       an eager packet goes out ahead of an older message waiting for its grant. The
       specification's Verification section still counts the model among those checked before
       the RTL, so the discard is checked by no model in the repository. In the scratch copy
       with the discard, the cover point "eager packet sent while an earlier message waits for
       a grant" is never reached, which is the new eager order. W7's premise that no eager
       packet waits for an answer no longer holds either.
     - Give the model the discard as its design rule, replace that cover point by the check
       that an eager packet never passes an earlier message's staged data, keep descriptor
       order without the discard as the broken variant, and correct the model section and the
       Verification section.
     - ``make model`` and ``make model-broken`` after that change
     - closed: the window model takes the read-ahead rule with the discard as its design, with read-after-grant as a passing variant and descriptor order without the discard as the broken one (``make model``, ``message_window`` 121,228 states, liveness proved)
   * - D4
     - low
     - The interface's Message protocol says that a granted message waits behind a refused or
       unanswered one no longer than "the discard and the read latency take", and the
       specification's ``G`` counts only the granted message's own read after a discard. Three
       256-byte messages are held unanswered, and the fourth's grant reaches the send engine at
       cycle 49, read latency 14. The first is discarded at 51. The second's in-order read,
       already under way, is staged and discarded at 64, the third is read from 61 and
       discarded at 83, and the fourth is read from 79 and its header is pushed at 101, 52
       cycles after its grant (74 behind 1 KiB messages). Each earlier unanswered message costs
       a read of its first packet before it can be discarded, and this adds to the
       grant-to-last-lookup time of W1.
     - State the wait as up to three discards, each after the first packet of that message
       is read, plus the granted message's own read, and count it in ``G``. An RTL option is to
       mark every unanswered slot in the window at the first discard, so that none is read
       only to be thrown away.
     - document review, then a case like the scratch one in the unit bench
     - closed: the interface's Message protocol and the specification's ``G`` give the wait as at most 63 cycles, the discards and the granted message's own read
   * - D5
     - medium
     - Answers that come out of order cost throughput. A lone slice on one VC sends 256-byte
       messages at read latency 14, and the answer to every other message comes 10 cycles later
       (request round trips of 12 and 22 cycles). Seq 13's grant arrives at cycle 342 while seq
       12's packet is at the front, seq 12 is discarded at 344 and its own grant arrives at 346.
       The port then idles from 345 to 360 while seq 13's beats come back, and seq 12 is read
       again from 376. The slice injects 0.8200 flit per cycle with 38 of 152 messages read
       twice, where ``0937550`` gives 0.9560. With answers 40 cycles apart the figures are
       0.7025 and 0.7840, and for 128-byte messages 0.6045 and 0.6405 at 10 cycles. 1 KiB
       messages stay at one flit per cycle. No document gives this cost and no run measures it.
     - State the cost in the specification's Admission cost and throughput section, or hold
       the discard for a bounded number of cycles (for example until the front message has
       been refused, timed out or waited longer than the granted one's round trip), which
       keeps the wait bounded, and measure both in a data-rate run with two receivers at
       different distances.
     - data-rate run with mixed round trips
     - closed: a refused front packet is discarded at once and an unanswered one after 63 cycles (``DROP_WAIT``). The scratch bench with every other answer 10, 20 and 40 cycles late then gives no discards, 256-byte messages 1.0000 at each spread and 128-byte messages 1.0000, 0.8800 and 0.6375, the last two set by the window
   * - D6
     - low
     - The change rests on a lone slice streaming messages of 65 bytes up to 1 KiB at one flit
       per cycle, but the documents state only the read latency limit of 14 cycles. With the
       window of 4, a request-first slot turns every ``R + 5P + 8`` cycles, so the slice holds
       one flit per cycle only while ``R`` is at most ``15P - 4``. Measured at read latency 14,
       with ``R`` from the request entering the inject FIFO to its answer at the send engine:
       128 bytes full up to ``R`` = 26 and 0.9705 at 27, 256 bytes full up to 56 and 0.9845 at
       57, 1 KiB full up to 236 and 0.9960 at 237. No discard occurred with answers in order.
       The case that motivated the change (128 bytes at read latency 14) has no run, since the
       ``single_slice`` stream and the unit bench use 2,048-byte messages. A rate counted from
       non-zero ``inj_flit`` values, as the unit bench's ``measure`` does, counts 9 of the 11
       flits of a 65-byte message, because two payload flits of a 1-byte last packet are all
       zero.
     - Give the condition next to the eager window table in Admission cost and throughput,
       say in the interface and integration notes that the read latency limit is necessary
       but not sufficient, add a 128-byte stream at read latency 14 to ``single_slice`` with
       its figure, and count pops, not non-zero flits, in any rate of short packets.
     - ``single_slice`` with the added stream
     - closed: the condition ``R`` at most ``15P - 4`` is in Admission cost and throughput, the integration notes name it, and ``single_slice`` has the phase ``two_packet_stream`` (128 and 65 bytes at read latency 14)
   * - D7
     - low
     - Sentences that the change leaves stale or incomplete:

       * specification, Message flow, step 3: the message is read after the grant reaches the
         send engine. It is read from the take, and the grant releases staged packets;
       * specification, Send engine: "(an eager packet at once)". An eager packet leaves in
         staging order, behind earlier staged data;
       * interface, Message protocol, opening paragraph: "A message of at most 64 bytes is sent
         at once", likewise;
       * interface, Message protocol: "Messages read again after their grants are read oldest
         first, ahead of the next message in descriptor order". A discarded slot is passed
         over until its discarded data has drained and the registered pick shows it. In the
         D5 trace seq 12 is granted at 346 while its discarded beats drain, seq 14 starts its
         in-order read at 356, and seq 12 is read again only after it, from 376;
       * interface, Ordering and shared resources, row "packets of one slice's messages": it
         does not say that an eager packet leaves after every earlier message's staged data,
         nor where a packet read again goes (W5);
       * integration notes, Cores: a message of at most 64 bytes "goes out at once" and is
         "read again ... if the receiver refuses it or does not answer". A message of any
         length may now be read again after a discard;
       * the model section and the W7 row, listed under D3, and ``G`` under D4.

       No stale text was found in the Request timeout or Sequence numbers sections, or in the
       completion sentences of the interface and the Send engine section. The eager packet's
       added wait comes before its request timer starts.
     - Correct each sentence as noted.
     - document review
     - closed: each sentence corrected as noted
   * - D8
     - low
     - Outside the change: the unit bench fails at seeds 3 and 5 (``+verilator+seed``) with
       "valid or ready output high in reset" in cycle 0. At the first edge ``rst_prev`` still
       holds its random initial value and the port registers have not yet been reset. The
       check is older than the change, and ``make unit`` runs seed 1 only.
     - Start the check after the first edge of reset, for example from a cycle count.
     - unit bench at seeds 1 to 5
     - closed: ``rst_prev`` starts at 0. Seeds 1, 2, 3 and 5 pass. Seed 4 fails the coverage check that an eager message is read and sent again, which its random traffic does not reach

Not checked: the block bench and sign-off's bench runs on the change, its synthesis, area and
timing (the new paths run from the staging buffer's state through ``header_slot`` and the slot
state into ``slot_drop``, and ``slot_discard`` now also reaches ``beat_pop`` and the staging
clock-gate enables), the revision-B tree beyond the patch's dry run, ``ni_send_queue`` and
``ni_inject_port``, and the receive side. The scratch model abstracts reads to whole packets
with no beats in flight, so the drain of a discarded read and the answers in the cycle of a
discard were checked only in the RTL benches and by reading.
