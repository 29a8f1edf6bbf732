Specification of the cluster message network interface
=======================================================

The block connects the eight cores of a cluster to the cluster's mesh router, and there is
one on each of the 64 clusters of the die. It is built from eight copies of one hardened
slice (``ni_slice``, instances ``u_slice0`` to ``u_slice7``), one for each core, and a top
(``ni_top``) that holds the slices and the logic they share. A slice sends its core's
messages as packets and writes the packets that arrive for its core into core memory. The
top merges the slices' flits onto the router's inject channel, steers eject flits to the
slices, keeps the link credits and hosts the node of the register ring.

Ports, formats, registers and the message protocol are given in *Interface of the cluster
message network interface*, which we call the interface below. This document gives the
design behind them, its floorplan, clocking and power, and the arithmetic behind its sizes
and margins. A cycle is a ``clk`` cycle (0.8889 ns) unless we say otherwise.

Message flow
------------

We follow one message of ``P`` packets, more than 64 bytes, from a core in one cluster to a
receive channel of a core in another cluster, with no contention.

1. The core posts a send descriptor. The slice's send engine pops it from the send request
   queue, gives it the slice's next sequence number and sends a request, a single flit. It
   starts reading the message from core memory in 128-bit beats and builds each packet, one
   header flit and four payload flits, in its two-packet staging buffer.
2. In the receiving slice the request enters the receive pipeline. The channel's entry is
   read from the channel table, checked against its enable bit and its size, and written
   back with ``wp`` advanced by the message length. A message table entry is opened with
   the message base and a count of ``P`` missing packets, and a grant goes into the reply
   queue, from which it leaves through the slice's own inject FIFO.
3. The grant reaches the sending slice's receive engine, which hands it to the send engine.
   A staged packet is pushed into the inject FIFO once its message is granted and the packet
   is whole.
4. The top's arbiter grants the slice. The five flits go north along the spine in the OR
   chain to the north port register and leave on ``rt_inj_flit``.
5. In the receiving block the flits pass the north input register and the eject staging
   FIFO, and are steered to the slice named by ``dst_core``. The receive engine finds the
   entry by source and sequence number, writes the payload into a free reassembly slot and
   drains the slot to ``base + 64 x pkt_index`` through the aligning write path.
6. When the last write beat of a packet is accepted at the core's write port, the entry's
   count goes down by one. At zero the receive notification is written into the completion
   queue and the entry is freed. The sender has already posted its send completion, when
   the last tail entered its inject FIFO.

A message of at most 64 bytes is sent eagerly, without a request:

1. The send engine takes the descriptor, gives it the next sequence number and reads the
   message. The staged packet goes out as an eager packet (kind 5), the header and four
   payload flits, carrying what a request would carry.
2. In the receiving slice the eager head takes a free reassembly slot, as a data head does,
   and goes into the request queue and the channel pipeline, as a request does. Its payload
   is written into the slot meanwhile.
3. On a grant the entry is opened with the packet counted as in the pipeline, the grant goes
   into the reply queue, and the slot drains to ``base + wp`` as soon as the tail has passed
   the check stage. On a refuse or a reject the slot is freed without a write.
4. The grant reaches the sender, which posts the send completion with status 0 once the eager
   packet's tail is in its inject FIFO. The receive notification follows the last write beat
   as for any message.

A refused eager message, or one without an answer after ``REQ_TIMEOUT``, is asked for again
with a request, and after its grant is read again and sent as an ordinary data packet.

A receiver whose message table is full answers with a refuse, and the sender asks again
after ``RETRY_DELAY`` cycles with the same sequence number. A request for a disabled channel,
or one that would pass the channel's size, is rejected, and both ends post a completion with
the reject's status. Nothing but a free reassembly slot can hold up a data packet, and the
receive engine never stalls its eject path for a control packet.

Slice
-----

Send engine
~~~~~~~~~~~

* It pops descriptors from the send request queue (64 entries). A descriptor with reserved
  bits set completes at once with status 5 and sends nothing.
* It numbers messages with a 16-bit sequence counter, which a mesh reset alone does not
  clear, and takes a new number at most once every 5 cycles (see `Sequence numbers`_).
* The admission window holds 4 messages, from the descriptor's take to the slot's retire.
  A message of more than 64 bytes sends a request and waits for the answer. A refuse
  restarts the request after ``RETRY_DELAY`` cycles, and a request without an answer is sent
  again after ``REQ_TIMEOUT`` cycles. A reject ends the message with a send completion that
  carries the reject's status.
* It reads every message in descriptor order from its take, ahead of the answer, so that the
  read latency overlaps the request's round trip. Staged packets leave in the order they were
  read, a data packet on its own message's grant and an eager packet without an answer. When
  the packet at the front of the staging buffer waits for an answer while a granted message
  has data still to send, the front packet's message is marked for a read after its grant, at
  once if it was refused and after 63 cycles (``DROP_WAIT``) if its request is pending,
  unanswered or timed out. The count goes on through the discard, so unanswered packets met
  after it go at once. The marked message's staged packets, its beats in the response buffer
  and its reads still outstanding are thrown away, its in-order read ends, and once none of
  its data is left it is read again after its grant (interface, Message protocol). Messages read after their grants
  go first when the reader is between messages, the oldest granted first. An eager packet
  staged behind such a waiting message leaves after that message's grant or after the
  discard. It holds no entry at its receiver meanwhile, and its completion waits for the
  earlier message's completion in any case. The descriptor-order
  pointer passes a rejected or bad slot even while the reader is busy with a read after a
  grant. It keeps up to 16 reads outstanding and builds packets in the staging buffer. A short last packet still carries four payload flits, zero past its byte
  count, and states its byte count in ``pkt_bytes``. The buffer holds whole packets so that
  revision B can put the payload CRC into the header before the header is pushed.
* A message of at most 64 bytes (``len_m1`` up to 63) is marked eager when its descriptor is
  taken. Its staged packet is pushed as kind 5 without waiting for a grant, with
  ``pkt_index`` 0 and ``pkt_bytes`` = ``len_m1`` + 1. The slot's timer is loaded with
  ``REQ_TIMEOUT`` when the eager head enters the inject FIFO, and the slot then waits for
  the answer as a request's slot does.
* Answers to an eager slot: a grant marks it done; a reject ends it with the reject's
  status; a refuse clears its eager mark and sends a request after ``RETRY_DELAY``; a timer
  that runs out clears the mark and sends a request at once. From then on the slot is an
  ordinary request-first message, so an eager packet is never sent twice.
* A slot that lost its eager mark is read again after the grant of its request, as a message
  whose data was thrown away is, and its packet goes out as kind 0. A grant that arrives before any request
  of the slot has left answers the eager packet, so the queued request is withdrawn and
  nothing is read again.
* The send completion is posted when the last packet's tail enters the inject FIFO and every
  earlier descriptor has completed, and for
  an eager message when both its grant has arrived and its tail has entered the inject
  FIFO. Slots retire in descriptor order, so completions keep that order.

Receive engine
~~~~~~~~~~~~~~

* The eject FIFOs (one per VC) feed a framing stage that follows ``head``, ``tail`` and
  ``err``. A packet that a new head cuts short, or whose tail has ``err`` set, is discarded.
* Requests, eager heads and ``CHAN_CMD`` operations share one pipeline around the channel
  table. The table is single-port without a write mask, so each operation is an atomic
  read-modify-write of the whole entry. An operation is held while an earlier one on the
  same channel is between its read and its write-back, and takes the entry from the
  write-back bypass.
* A request checks the channel's enable bit (in flops) and whether ``wp + len_m1 + 1`` fits in
  ``size``. It then opens a message table entry (16 entries) and queues a grant, or queues a
  refuse or a reject. The reply queue holds 7 answers. A request or eager head reserves a place
  in it when it enters the channel pipeline (stages 0 to 4, five at most) and keeps it until
  its answer enters the queue. One that reaches the front of the request queue while the
  queue's answers and the reservations fill all 7 places is dropped, and the sender's
  ``REQ_TIMEOUT`` brings it back. A request whose source and sequence number already have an
  open entry is granted again with no new reservation.
* An eager head leaves its eject FIFO only when a reassembly slot is free and the request
  queue (2 places) has room. It takes the slot as a data head does and enters the request
  queue with its slot number, and its payload flits are written into the slot as they come.
  It has no message table lookup. A malformed eager head (interface, Eager header) is treated
  as a data packet without an entry instead.
* In the channel pipeline an eager operation is decided with the checks and order of a
  request, in stage 3. An open entry of its own key gives a refuse, counted in
  ``ERR_COUNT``, not a grant. A grant opens the entry with a missing count of 1 and the
  packet already counted as pending. A full reply queue drops it at the front of the request
  queue, as a request, and counts it in ``ERR_COUNT`` and ``EAGER_COUNT``. A refuse on a full
  table is counted in ``EAGER_COUNT``.
* The admission result (grant or not, entry, and ``base + wp``) goes from stage 4 to the
  drain with the slot number. The slot drains once its tail has passed the check stage and
  its result is a grant, in whichever order the two come. When they meet in the same cycle,
  which is the uncontended case, the check stage loads the drain with ``base + wp`` from the
  result. Otherwise the packet's record waits, holding nothing but its slot, and enters the
  drain queue when the second of the two comes, and the drain takes the base from the entry.
  Any other result, or a tail with ``err`` or a cut, frees the slot without a write. A
  granted packet with a bad tail closes its entry with status 4.
* Grants, refuses and rejects addressed to this slice are passed to the send engine.
* A data packet looks up its entry by source and sequence number, and is discarded and
  counted if there is none. A data packet never waits for the channel pipeline. Its four
  payload flits go into one of 32 reassembly slots of 64 bytes (two ``fakeregfile_128x64``
  side by side, 128 bits wide). A check stage follows,
  empty in this revision. The drain reads the slot, aligns the 64 bytes to
  ``entry base + 64 x pkt_index`` and writes four beats, or five when the address is not
  16-byte aligned, with byte strobes (fewer for a short last packet).
* The entry's missing count goes down when the packet's last write beat is accepted, so the
  notification never passes the data. A discarded packet that matched an entry also counts
  as arrived, and sets the entry's error flag (status 4). An entry open for
  ``MSG_TIMEOUT`` x 64 cycles with no packet of it in the pipeline is closed with status 3.
* The engine never stalls on a full completion queue or a full channel. A message that does
  not fit is rejected at admission, and a notification that finds the completion queue full
  is dropped and sets ``STATUS.overflow``.

Completion logic
~~~~~~~~~~~~~~~~

It writes send completions and receive notifications into the completion queue (64 entries)
and pops it on ``dsc_cpl_ready``. A send completion waits for space, and in a cycle where both
arrive the notification is written first. ``irq`` follows the count and timer rule of the
interface's Interrupt section.

Flit FIFOs, registers and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Each slice has an inject FIFO and an eject FIFO for each VC, ``FLIT_DEPTH`` flits of 144
  bits deep. ``FLIT_DEPTH`` is planned at 6, may be 5 to 8, and is set in ``ni_pkg``
  after the first synthesis to come nearest 26,000 cells.
* The register block answers the top's register port, one access at a time, and passes
  ``CHAN_CMD`` operations to the receive pipeline.
* Clock gates are placed in the send, receive and completion engines, in each FIFO and in
  the register block. Each gate's enable is ORed with the domain's synchronous reset, so
  that gated registers see the reset, and its test enable is ``test_mode`` or ``scan_en``.

Memories
~~~~~~~~

Each memory is used through a wrapper with a behavioural model of our own. The kit gives
these macros a typical view only, so paths through them carry a 10% derate, and every
figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - memory
     - kit macro
     - size (um)
     - area (um\ :sup:`2`)
     - ports
   * - send request queue, 64 descriptors
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - 1R1W
   * - completion queue, 64 entries
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - 1R1W
   * - channel table, 256 channels
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
     - 1RW
   * - reassembly buffer, 32 slots of 64 bytes
     - two ``fakeregfile_128x64``
     - 8.36 x 33.6 each
     - 561.8
     - 1R1W
   * - total, five macros
     -
     -
     - 1,732.2
     -

Top
---

Injection
~~~~~~~~~

Each slice reports a pulse on ``inj_push`` for every flit it writes into an inject FIFO, and
the top mirrors the occupancy of all sixteen FIFOs, so the arbiter can grant every cycle
without a round trip to the slice. There is one round-robin 8-to-1 arbiter for each VC at the
centre cross. It starts a packet on its head flit, and stays on that slice for the packet's
flits. The next start is chosen a cycle ahead and registered, and the choice made in a start's
own cycle already ranks the slices after the one starting, so after any packet of a slice, a
single flit included, the next start on that VC goes to the next slice in the round that has a
head ready. A 2-to-1 choice then alternates between the VCs that hold a router credit. The
grant is registered and pops the slice's flit into its ``inj_flit`` register. Every other slice
holds ``inj_flit`` at zero, so the merge is an OR chain that runs north along the spine from
the south slices, and every cut of the spine carries one inject bus. The merged flit is
registered at the north port.

Router credits
~~~~~~~~~~~~~~

Two counters, one for each VC of the router's input buffer, start at zero, are decremented on
each grant and are incremented on each ``rt_inj_credit`` pulse.

Ejection
~~~~~~~~

The north input register feeds the eject staging FIFO in the north band, ``EJ_DEPTH`` = 8
flits for each VC, which is what the router's eject credits count. Each VC's FIFO ends in a
head register that holds the VC's next flit and its target slice. The head register is
refilled in the cycle that its flit is steered, from the FIFO, or straight from the input
register when the FIFO is empty. A credit pulse goes to the router when a flit enters the
head register, so the head register is one slot more than the router counts.

The top keeps an eject credit counter for each slice and VC, with a registered flag that is
set while the count is not zero. A head flit may go when the flag of its target slice and VC
is set, and the VCs alternate by flit when both may go. The steering decision is therefore a
2-to-1 choice among registers. In run top-r2 the decision began at the staging FIFO's read
pointer and took the FIFO read and the bypass from the input register as well, about 1.1 ns
at SS. The head register takes both out of the decision.

The steering register is built twice, one copy at the north end of each column. Each copy
drives a 144-bit bus south to its own four slices, with a valid and a VC bit for each slice,
and loads only for a flit to its own column. The two copies are therefore not equivalent
registers, and synthesis keeps them apart.

.. list-table:: Eject registers in the north band (in ``u_eject``)
   :header-rows: 1

   * - register
     - bits
     - contents
   * - ``in_valid``, ``in_vc``, ``in_flit``
     - 1, 1, 144
     - north input register
   * - ``g_head[v].flit``, ``g_head[v].target``, ``head_valid[v]``
     - 144, 3, 1 for each VC
     - head register of VC ``v``
   * - ``g_slice[s].g_vc[v].count``, ``slice_credit_ok[s][v]``
     - 3 (4 at ``FLIT_DEPTH`` 8), 1
     - eject credit counter and flag of slice ``s``, VC ``v``
   * - ``ej_valid_west``, ``ej_vc_west``, ``ej_flit_west``
     - 4, 4, 144
     - steering copy of the west column (slices 0 to 3)
   * - ``ej_valid_east``, ``ej_vc_east``, ``ej_flit_east``
     - 4, 4, 144
     - steering copy of the east column (slices 4 to 7)

After a mesh reset the top discards eject flits until one has ``head`` set, returns their
credits and counts them in ``EJ_DROP_COUNT``.

Register ring node
~~~~~~~~~~~~~~~~~~

The node runs on ``ring_clk`` in the south band. Ring words are addressed by hop count, so the
block has no strap pins, and ``NODE_ID`` is a register. An access crosses to the mesh domain
through a request and acknowledge handshake with two-stage synchronizers and held data, and
then travels on a pipelined register bus up the spine to the slices and the top's registers.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - holds
     - layers
   * - partition
     - ``ni_slice``
     - one slice, five SRAMs, about 26,000 cells
     - M1 to M6
   * - top
     - ``ni_top``
     - eight ``ni_slice`` instances and about 15,000 cells of its own
     - M1 to M7, M8 and M9 for power

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - where
   * - ``clk``
     - 0.8889 ns (1.125 GHz)
     - 27 / 8 ps
     - top and slices
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 150 / 8 ps
     - top only, ring node and the ring side of the crossing

Two modes are timed. In ``func`` both clocks run at their own periods with ``scan_en`` and
``test_mode`` at 0. In ``shift`` both run at 10 ns (100 MHz) with ``scan_en`` and ``test_mode``
at 1. Capture uses the functional clocks and is covered by ``func``. Setup is signed off at SS
(0.63 V, 100 C), hold at SS and FF, power at TT, all with 5% OCV.

Resets
------

``rst_n`` (mesh) and ``ring_rst_n`` (ring) are active low and asynchronous at the pins. Each
passes a two-stage synchronizer on its own clock and a registered distribution tree, and every
functional flop takes a synchronous reset or none, because the kit's scan flops have no
asynchronous reset. The top sends each slice a registered reset. The minimum lengths and what
each reset clears are in the table of the interface's Resets section. Here we add what each
reset alone does to the rest of the block.

* **Mesh reset alone.** The mesh domain restarts. Posted sends are dropped without
  completions, an eager message that awaits its answer among them although its receiver may
  already have written it, and open message table entries and channel enables are cleared,
  while SRAM contents survive. Until the ring enables a channel again, a request for it is
  rejected with status 1. ``NODE_ID`` and every other register return to their reset values,
  so the ring must write them again before traffic. The sequence counters keep their values,
  so no number is reused while the old messages may still be in the mesh. A ring transfer
  open in the mesh domain ends with status 2, and the held crossing data, which has no reset,
  is not touched.
  The router's link logic and the cores' memory and descriptor ports take the same reset.
* **Ring reset alone.** The ring node and the ring side of the crossing restart. Mesh traffic
  goes on. A register access already open in the mesh domain finishes there, and its response
  is discarded.
* **Both together.** Everything above, and the sequence counters are cleared
  (``seq_clear`` is high only while both synchronized resets are asserted). The chip does this
  at power-up.

The ports stay quiet while their domain is in reset, as the interface's Resets section
states. After the mesh reset ends the block waits ``CREDIT_START_DELAY`` and then returns its
eject credits (see `Reset lengths and link start-up`_).

Sizes and margins
-----------------

The cycle counts below are the plan's count, made stage by stage from the pipeline as
planned. The RTL's own counts replace them when the bench measures them, and the
``+test=latency`` run prints the eject latency as ``FIGURE eject_latency_cycles``.

Credit loops and buffer depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit loop runs from the cycle a sender spends a credit to the first cycle in which it can
spend the same credit again. With a buffer of ``D`` flits and a loop of ``L`` cycles, one VC
runs at ``min(1, D / L)`` flits per cycle, so full rate needs ``D >= L``.

.. list-table:: Credit loops (the plan's count)
   :header-rows: 1

   * - loop
     - stages
     - loop (cycles)
     - buffer
     - spare
   * - router to block eject
     - block: north input register, owed count as the flit enters the head register, credit
       register at the pin (3). Router: credit input, counter, flit at the pin (about 3)
     - about 6
     - ``EJ_DEPTH`` = 8, and the head register as a slot that is not counted
     - 2
   * - block to router inject
     - block: credit input register, spine run to the centre cross, VC counter, grant
       register, slice ``inj_flit`` register, OR chain stage, north output register (7),
       and 2 cycles for wire stages. Router: its own part, flit in to credit out
     - about 9 + router
     - ``RT_DEPTH`` = 12
     - 3, for the router's part
   * - top to slice eject credit
     - column steering register, slice eject port register, slice eject FIFO and pop,
       ``ej_credit`` register, top counter and its flag
     - 5
     - ``FLIT_DEPTH``
     - 0 at 5, 3 at 8
   * - top pop to occupancy mirror
     - ``inj_pop``, freed slot refilled by the send engine, ``inj_push`` register, top input
       register and mirror, arbiter request and grant
     - 5
     - ``FLIT_DEPTH``
     - 0 at 5, 3 at 8

* ``EJ_DEPTH`` = 8 against a loop of about 6 leaves 2 cycles for wire stages that placement
  may add on the eject or credit path, or for a slower router. The router's part may be up to
  8 - 3 = 5 cycles.
* The router's credit is returned when a flit enters the head register, not when it leaves
  it. Returned on leaving, it would wait for the steering decision, the block's share would be
  4 cycles, and a router that takes its 5 would see a 9-cycle loop and run one VC at 8/9 of
  full rate. The early credit is safe because the flit has left the staging FIFO for a slot
  of its own, so the FIFO keeps room for every flit that the router holds a credit for. The
  ``+test=single_slice`` run, with the router model's eject credit delay at 5, measures a
  block share of 3 cycles, a loop of 8 and one flit per cycle.
* ``RT_DEPTH`` = 12 covers the block's 9 cycles with 3 left for the router's own part, from a
  flit at its input pin to the credit pulse for that slot at its output pin.
* Both slice loops are 5 cycles with every wire stage counted, so at the flit level
  ``FLIT_DEPTH`` = 5 gives exactly one flit per cycle per slice and VC, with no spare cycle. Any further stage on the
  spine drops a slice at depth 5 to 5/6 of full rate, which is why the bench is built at
  depths 5 and 8 and runs ``+test=single_slice`` at both.
* The head register stands ahead of the steering decision, so it is in neither slice loop.

The arbiter starts a packet on its head flit, so the inject side adds no packet term to
these loops. The staging buffer pushes a whole packet one flit per cycle while the FIFO has
room, so the other four flits follow as fast as slots free, and a lone slice on one VC
reaches one flit per cycle from depth 5. Had the arbiter waited for the packet's tail, the
next packet's tail would show in the mirror only ``14 - D`` cycles after the last start, and a
lone slice would reach full rate only from depth 9.

Eject latency
~~~~~~~~~~~~~

The bound is at most 20 cycles from a header flit at the north pins to the last payload beat
at the core's write port, without contention, for a packet whose entry is open. The header
is on ``rt_ej_flit`` in cycle 0, and each row gives the cycle in which the step's result is
held.

.. list-table:: Eject latency (the plan's count)
   :header-rows: 1

   * - step
     - cycle
   * - north input register
     - 1
   * - head register (the staging FIFO bypassed when empty)
     - 2
   * - column steering register, bus south on the spine
     - 3
   * - slice eject FIFO
     - 4
   * - header decode, slot allocation
     - 5
   * - message table lookup by source and sequence number
     - 6
   * - payload flits 0 to 3 written into the slot, one a cycle from cycle 6
     - 9
   * - check stage (empty in this revision, CRC compare in revision B)
     - 10
   * - reassembly read
     - 11
   * - alignment and strobes
     - 12
   * - output register, first write beat at the core port
     - 13
   * - fifth write beat (unaligned packet)
     - 17
   * - margin to the 20-cycle bound
     - 3

As built, the flit reaches the slice pins 3 cycles after the block pins (north input
register, head register and column steering register), is registered at the slice pin, and the
receive engine presents the fifth beat 15 cycles after that register. The slice's eject port
register adds one cycle to the top-to-slice eject credit loop, which is then 5 cycles, the most
that ``FLIT_DEPTH`` = 5 allows. The head register adds a cycle to the latency and none to a
credit loop.

.. list-table:: Eject latency measured by ``+test=latency``
   :header-rows: 1

   * - commit
     - top stages to the slice pins
     - cycles
     - margin to the bound
   * - ``1f9dad5``
     - north input register, steering register
     - 18
     - 2
   * - (this change)
     - north input register, head register, column steering register
     - 19
     - 1

An eager packet has no open entry when it arrives, so the drain needs its admission result
before the first slot read. The result comes from the channel pipeline in the cycle in which
the tail passes the check stage, so an uncontended eager packet ends in the same cycle as a
data packet. The table gives the as-built cycles, counted as above.

.. list-table:: Eject latency of a data and an eager packet, as built
   :header-rows: 1

   * - step
     - data packet
     - eager packet
   * - slice eject FIFO write
     - 4
     - 4
   * - head in the pop stage register
     - 5
     - 5
   * - message table compare, or the request queue
     - 6
     - 6
   * - entry fields registered, or channel table read (stage 0)
     - 7
     - 7
   * - table data or bypass (stage 1), sums (stage 2)
     -
     - 8, 9
   * - admission decided (stage 3), tail written into the slot
     - tail 10
     - 10
   * - check stage; for the eager packet also stage 4 (entry open, answer queued, result to
       the check stage)
     - 11
     - 11
   * - first slot read, rotation, port register
     - 12 to 14
     - 12 to 14
   * - write beats 0 to 4 at the core port
     - 15 to 19
     - 15 to 19

The receive pipeline decides an eager packet in cycle 10 and uses the result in cycle 11, and
the fifth beat is at cycle 19, within the 20-cycle bound with the same one cycle to spare. The
path from the stage-4 result registers through the check stage's choice to the drain
registers is new and must fit in one cycle. An eager packet held behind another operation on
its channel, by up to 4 cycles, ends up to 5 cycles later (the hold and a cycle to read the
entry's base in the drain queue), which is contention and lies outside the bound.
``+test=latency`` measures both kinds, and ``FIGURE eject_latency_cycles`` is the larger.

An aligned packet ends one cycle before an unaligned one. A data packet does not read the
channel table, because its space was reserved at admission. The spare cycle is for a wire
stage that placement may call for, and revision B's CRC compare uses the check stage that is
already counted.

Reassembly slots and core write stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet holds its slot from its first payload write (cycle 6) to its last beat (cycle 17),
12 cycles, so one slice at one packet every 5 cycles keeps about 3 of its 32 slots busy. The
other 29 absorb a stall of the write port. Packets keep arriving at one per 5 cycles during
a stall, so a stall of up to 64 cycles (the cores' limit) fills at most 13 slots, and the
eject path backs up only after 29 x 5 = 145 cycles. After the stall an aligned channel drains
a packet every 4 cycles against one arriving every 5, a net 1/20 packet per cycle, so a
backlog of 13 clears in 260 cycles. An unaligned channel drains at 5 beats a packet, exactly
the arrival rate, and keeps its backlog while the traffic lasts, so stalls that follow each
other add up. A stalled core stops its slice taking eject flits only once all 32 slots are
full, and that holds the VC for all eight slices.

Core read latency
~~~~~~~~~~~~~~~~~

To inject one flit per cycle a slice needs 4 read beats for every 5 flits, 0.8 beat per cycle.
With 16 reads outstanding the read loop may be at most 16 / 0.8 = 20 cycles. The slice's own
part of the loop (request register to the pin, response input register, staging write and the
outstanding count) is 6 cycles in the plan's count, which leaves a read latency of at most
20 - 6 = 14 cycles, from request accepted to response valid. A slower core still works, at
16 / (latency + 6) beats per cycle.

Core port handshakes
~~~~~~~~~~~~~~~~~~~~

Valid and data leave a register, and a ``ready`` input goes through its top buffer straight to
the enable of that register. That path has 888.9 - 440 - 27 = 422 ps after the port budget and
the setup uncertainty, about 390 ps once the register's setup is taken off. A ``ready`` that
the block drives comes from a register, with a two-entry skid buffer behind it.

Admission cost and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirement is one flit per cycle each way at the router port, which for 64-byte messages
means one data packet every 5 cycles. Every control flit that crosses the port takes a data
flit's place. A message of ``P`` packets carries ``5P`` data flits, and it costs ``c`` more flits
in each direction, so a loaded direction moves one data packet every ``(5P + c) / P`` cycles.
We count two loads:

* one way: data in one direction only, so the other direction carries nothing but answers;
* both ways: every slice sends and receives at the same rate, so each direction carries its
  own messages' data and requests and the answers to the other direction's messages.

In data flits per cycle at the port, which the workload reports beside its flit rate, these
are 1.0 at 5 cycles a packet, 0.833 at 6 and 0.714 at 7.

As built, each message sends a request with its data and gets an answer back. That costs one
flit one way (``c`` = 1) and two both ways (``c`` = 2), so 64-byte messages move one data packet
every 6 cycles one way (83.3%) and every 7 both ways (71.4%). We worked through the designs
below, each of which keeps the rules of `Message flow`_, `Receive engine`_ and
`Sequence numbers`_: no packet is kept that the receiver has no room for, a full message table
neither deadlocks a VC nor loses a message, messages are known by source and 16-bit sequence
number, incomplete entries time out, and a reset of either end loses nothing silently that the
design keeps today.

.. list-table:: Cycles per data packet at the router port
   :header-rows: 1

   * - design
     - control flits a message, one way and both ways
     - 64 B one way
     - 64 B both ways
     - 256 B one way
     - 256 B both ways
   * - request per message (as built)
     - 1 and 2
     - 6 (83.3%)
     - 7 (71.4%)
     - 5.25 (95.2%)
     - 5.5 (90.9%)
   * - batched grant, ``B`` messages to one channel under one request
     - 1/B and 2/B
     - 5.25 at B = 4, 6 at B = 1
     - 5.5 at B = 4, 7 at B = 1
     - 5.06 at B = 4
     - 5.13 at B = 4
   * - answers in spare bits of data going the other way
     - 1 and 1 to 2
     - 6
     - 6 to 7
     - 5.25
     - 5.25 to 5.5
   * - eager single-packet messages, one answer each
     - 0 and 1
     - 5 (100%)
     - 6 (83.3%)
     - 5.25
     - 5.5
   * - eager, up to ``k`` answers to one sender in a flit
     - 0 and 1/k
     - 5
     - 5.25 at k = 4, 6 at k = 1
     - 5.25
     - 5.5
   * - eager, refusal notice only
     - 0 and 0
     - 5
     - 5
     - 5.25
     - 5.5

Where a figure is a range, the worst end is the one that holds for any traffic: a batch of one
when every queued message goes to a different channel, no carrier when a cluster's outgoing
data goes to other clusters than the ones it owes answers, and one answer a flit when no two
answers wait for the same sender.

Designs
^^^^^^^

**Batched grant.** The send engine groups the messages in its window that go to the same
``dst_node``, ``dst_core`` and ``channel``, and sends one request with a mask of their sequence
numbers (4 bits over the window) and their lengths (4 x 14 bits in the request's unused
``pkt_index``, ``pkt_bytes``, ``status``, reserved and ``crc`` fields). The receiver reserves the
sum in one channel table operation, opens one entry for each message granted, and answers with
the mask of the ones granted, which may be a leading part of the batch when the table has too
few free entries. Each message keeps its own sequence number, entry, timeout and notification.

* Adds about 250 flops and 2,500 cells: the grouping compare across the window, the mask and
  lengths in the request, a four-way length sum in the channel pipeline, and a table that opens
  up to four entries for one operation, which holds the channel pipeline for 3 more cycles.
* At risk: a repeated batch request that finds some of its messages done and others open.
  It must grant the open ones again and must not reserve space again for the done ones, which
  the ``REQ_TIMEOUT`` rule gives only while no answer is in flight when it expires.
* It gains only when messages to one channel queue up, so any traffic that spreads messages
  over channels gets the as-built figures.

**Answers in spare bits.** The receiver holds a grant, refuse or reject for a few cycles and
puts it into a data header leaving for the requester's cluster, if one leaves in that time.
An answer needs at least 21 bits (requester core, sequence number, kind). Revision B leaves 18
header bits reserved, and flit bits 140:128 are reserved in the router format without a
statement that the router carries them end to end.

* Adds about 100 flops and 1,000 cells: a small hold buffer searched by ``dst_node`` at every
  outgoing header, a merge into the header at the inject FIFO write, and a second answer
  source in the receive engine.
* At risk: an answer that loses its carrier (a cut packet, or one discarded after a reset) is
  recovered like a dropped request, by ``REQ_TIMEOUT``.
* It changes nothing one way, since answers already use the idle direction, and both ways it
  helps only traffic between pairs of clusters. It does not fit revision B's header.

**Eager single-packet messages.** A message of at most 64 bytes is sent at once as one data
packet of a new kind, without a request, and the sender keeps it in core memory until its
answer. The receiver admits the packet at its head with the checks and order that a request
gets, and keeps the payload only on a grant. A grant is the message's acknowledgement, and
the send completion waits for it. A refuse or a missing answer makes the sender ask again
with an ordinary request, so every message is sent eagerly at most once.

* One way, nothing but data crosses in the message's direction, so the rate is met. Both
  ways, each direction carries one answer flit for every message coming in, 6 flits a message.
* A refused eager packet costs its 5 flits and a refuse before the request. This happens only
  while the receiver's table is full, and only once for each message.
* Details, state and risks are given under the design chosen below.

**Eager with coalesced answers.** As above, but an answer that reaches the reply queue while
an answer to the same sender slice waits there is added to that flit, up to four
(19 bits each for sequence number and outcome).

* Adds about 460 flops and 3,000 cells to the reply queue (three more answer fields in each
  of its eight entries and a 9-bit compare for each), and a send engine that takes up to four
  answers from one flit.
* It gains only when answers queue up for the same sender, which one-to-one streams give
  while the inject side is busy, and gives 6 cycles for any other traffic.

**Refusal notice only.** An eager packet that is accepted gets no answer, and its sender
posts the send completion after ``REQ_TIMEOUT`` unless a refuse or reject came. This is the
only design here that reaches 5 cycles both ways, and it breaks two guarantees:

* A refusal that finds the reply queue full can neither wait, because the eject path would
  then wait on the inject path of the same VC and can deadlock across clusters, nor be
  dropped, because the sender would then complete a message that the receiver discarded.
* A packet lost in the mesh to a reset of a cluster on its path leaves no trace at either end.
  Today the receiver's entry times out and posts status 3.

Why none reaches the rate both ways
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A receiver cannot hold up its eject path for a message it has no entry or space for, and it
cannot keep the packet either, so it must drop some packets or refuse them beforehand. The
sender can then release a message only on positive word from the receiver, a grant before
the data or an acknowledgement after it, because a notice of a drop can itself be lost (last
design). That word names the message and must reach the sender's cluster. With both
directions full of data, the only room for it is in flits going to that cluster, and for
traffic in which a cluster's outgoing data goes elsewhere and no two answers are owed to one
sender, each message needs one flit of its own in the reverse direction. So no design keeps
these guarantees and moves one 64-byte data packet every 5 cycles both ways with any mix of
traffic. The bound is 6 cycles (83.3%), and eager single-packet messages reach it.

Chosen design: eager single-packet messages
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We build eager single-packet messages with one answer each. The miss that stands is both
ways with 64-byte messages, one data packet every 6 cycles (83.3%, 0.833 data flits per
cycle) against every 5, because each message needs one answer flit in the direction opposite
to its data. One way, and for messages of 256 bytes or more in either load, the figures are
those of the table. Coalesced answers can be added later, but they do not change the figure
that holds for any traffic.

Sender:

* A message of at most 64 bytes is sent as kind 5 (eager data): a header and four payload
  flits, with ``seq`` and ``len_m1`` as in a request. Longer messages ask first, as now.
* The message stays in the admission window until its answer, and the send completion is
  posted when the grant arrives. A reject ends it with the reject's status.
* A refuse, or no answer within ``REQ_TIMEOUT``, sends a request with the same ``seq``, and
  the data goes again after that request's grant. The request timer counts from the eager
  packet's entry into the inject FIFO.
* ``REQ_TIMEOUT`` must now also exceed the eager packet's own time through the receiver, its
  wait for a reassembly slot behind a write stall included, or the message is admitted twice
  (see `Request timeout`_).

Receiver:

* An eager head waits for a free reassembly slot like a data head, writes its payload into
  the slot and enters the channel pipeline like a request, with the same order of checks
  (open entry, full table, disabled channel, limit) and the same bypass and holds.
* On a grant the entry opens with the packet already counted in the pipeline, so the entry
  timeout cannot close it, and the drain takes its base from the open. On a refuse or reject
  the slot is freed without a write. A reject posts its notification as now.
* Without room for the answer in the reply queue the packet is dropped whole (no entry, no
  reservation, slot freed) and counted in ``ERR_COUNT``, as a request is.
* A data packet still waits only for a slot, and a slot is freed by a core write or by its
  packet's admission result, neither of which waits for the inject side.

Sizes and timing:

* An eager head waits for the channel table as a request does, at most 4 cycles, and eager
  heads reach a slice at most one every 5 cycles.
* An eager packet's entry is open from its admission to its last write beat, under 12 cycles
  without a write stall, so one slice receiving 64-byte messages at full rate holds about 3
  of its 16 entries.
* The admission result is known in time for the drain, so an uncontended eager packet keeps
  the eject latency of a data packet (see `Eject latency`_).
* A single-packet message is sent in 5 flits, so a number spacing of 6 cycles would hold a
  lone slice at one message every 6 cycles. The spacing becomes 5 cycles (see
  `Sequence numbers`_).

A message holds a slot of the admission window from its descriptor's take to the slot's
retire. For an eager message that is the read and staging of its packet until the head enters
the inject FIFO (11 cycles at a read latency of 1), then ``R``, the time from the head entering
the inject FIFO to the answer reaching the send engine, and 2 cycles to the retire. The next
take into the slot follows a cycle later, so a slot turns every ``R + 14`` cycles, and a lone
slice at full rate needs ``(R + 14) / 5`` slots. All eight slices together hold 32 messages,
which covers the port's rate up to ``R`` = 146.

.. list-table:: Admission window for a lone slice at full rate, read latency 1
   :header-rows: 1

   * - round trip ``R`` (cycles)
     - slot turn (cycles)
     - slots
   * - 6
     - 20
     - 4
   * - 18
     - 32
     - 7
   * - 26
     - 40
     - 8
   * - 66
     - 80
     - 16

A message of ``P`` packets that sends a request is read while the request travels, so with
answers in order its slot turns every ``R + 5P + 8`` cycles, ``R`` now counted from the
request entering the inject FIFO. A window of 4 messages carries ``4(5P + 1)`` flits a turn, so
a lone slice holds one flit per cycle while ``R`` is at most ``15P - 4``: 26 cycles for
messages of 65 to 128 bytes, 56 for 256 bytes and 236 for 1 KiB, at any read latency up to
14 cycles. No receiver answers that fast for two-packet messages. With each grant on
``rt_ej_flit`` 20 cycles after its request was on ``rt_inj_flit``, about what an idle block of
this design gives across one cycle of link, ``R`` is about 34 cycles: a lone slice then sends
65- to 128-byte messages at 0.84 flit per cycle and messages of three packets or more at one
flit per cycle. A lone slice's two-packet messages therefore miss the requirement of one flit
per cycle with any mix of slices, as its 64-byte messages do; with several slices sending,
their windows together cover the round trip.

Messages of more than one packet keep the grant-to-data bound. An entry lives from the grant to
the last write beat, about ``G + 5P + 12`` cycles, where ``G`` is the time from the grant
leaving the receive pipeline to the first data header at the receiver's north pins. It
includes, behind refused or unanswered messages of the same sender, up to 63 cycles of wait,
the discards and the sender's read after the grant (interface, Message protocol). At full rate a message arrives every ``5P + 1``
cycles, so 16 entries hold full rate while ``(G + 5P + 12) / (5P + 1) <= 16``, that is ``G`` at
most 16 x 21 - 32 = 304 cycles for 256 bytes and 16 x 81 - 92 = 1,204 for 1 KiB. Past these,
requests are refused and asked again after ``RETRY_DELAY``, which costs throughput and loses
nothing, since a granted message's data never stays behind staged data of a refused or
unanswered message.

.. list-table:: State added to the slice, estimated
   :header-rows: 1

   * - part
     - change
     - flops
     - cells
   * - send engine (``ni_send_admit``, ``ni_send_packet``, ``ni_send_reader``)
     - eager kind and state, completion on the grant, re-read after a refuse, spacing 5
     - 10
     - 400
   * - receive admission (``ni_rx_frame``, ``ni_rx_admit``, ``ni_rx_drain``)
     - eager heads into the channel pipeline with their slot, drain held for the result, slot
       freed on a refuse, reject or drop
     - 90
     - 800
   * - message table (``ni_rx_msg_table``)
     - open with the packet counted as pending
     - 0
     - 50
   * - admission window, 4 to 16 slots (needed by either design, not built)
     - twelve more slots of fields, state and timer
     - 1,240
     - 3,000

The window stays at 4 slots. The port's rate is reached by the eight slices together, and a
lone slice sending 64-byte messages is held to 4 messages a slot turn. At the block, with a read
latency of 1 and a far end that answers one cycle after the eager tail reaches it, ``R`` is 18
cycles and a slot turns every 32. A lone slice then sends one 64-byte message every 8 cycles in
steady state, 0.625 data flit per cycle at the port, and 16 back-to-back messages take 116
cycles from the first eager head at the north pins to the last tail.

Resets, timeouts and sequence numbers:

* A sender's reset drops an eager message that awaits its answer, without a completion, and
  the answer is discarded when it comes. A packet that the reset cuts ends with an ``err``
  tail, and if its head was granted the entry closes with status 4.
* A receiver's reset loses the entries and any grant still in its reply queue or its
  router. The sender asks again after ``REQ_TIMEOUT``, and the request is rejected with
  status 1 until the channel is enabled again. Such a reset leaves the sender's status of
  messages in flight unreliable, as today, but in another way. Today a granted message may be
  lost with status 0. An eager message accepted just before the reset may instead be reported
  with status 1, or delivered a second time if the channel is enabled before the retry
  arrives.
* The entry timeout never closes an eager entry, because its packet is in the pipeline from
  the open to the last write beat.
* An eager packet is sent once and every retry is a request, so an eager head never finds an
  open entry of its own key. The model checks this.

The interface gives the eager header, answers, ports and ordering rules (sections Eager
header, Eager messages and Ordering and shared resources). Here `Message flow`_,
`Send engine`_, `Receive engine`_, `Eject latency`_, `Sequence numbers`_ and
`Request timeout`_ carry the design, and `Verification`_ the bench runs. The message model
for eager admission is ``model/message_eager.m``.

Sequence numbers
~~~~~~~~~~~~~~~~

Each slice numbers its messages with a 16-bit counter, so a number comes round after 65,536
messages. A message that is delivered puts at least five flits through its slice's
injection (one eager packet, or a request and a data packet), and the slice injects at most
one flit per cycle. A rejected message takes a number with only its request flit or its
eager packet, so the slice gives out a new number at most once every 5 cycles, which costs
nothing for traffic that is delivered. 65,536 messages then take at least 65,536 x 5 =
327,680 cycles, or 291.3 us, against 393,216 cycles (349.5 us) at the former spacing of 6.

The longest entry timeout is 4,095 x 64 = 262,080 cycles (233 us), which leaves 65,600
cycles (58.3 us) for the mesh to deliver the last packet of a message, against 131,136 at
the spacing of 6. The reset value of ``MSG_TIMEOUT`` gives 1,024 x 64 = 65,536 cycles
(58.3 us) and leaves 262,144. An eager message's own entry never times out, but a retried
one's does, so the bound applies to both kinds. The spacing is a minimum, so a slice that
waits longer for descriptors, answers or credits only widens the margin.

Request timeout
~~~~~~~~~~~~~~~

A message is asked for again only after ``REQ_TIMEOUT`` cycles without an answer, and this is
safe only when by then its request or eager packet has been answered or dropped, and the
answer has reached the send engine. Otherwise the receiver sees the message twice: a second
notification on a rejecting channel, or a second reservation after the first has been
written (the early-retry traces of the protocol models). The timer starts when the request or
the eager head enters the sender's inject FIFO and stops when an answer reaches the send
engine. The round trip is bounded by the terms below.

Two of the terms are waits at the inject side of a block. The arbiter of each VC starts
packets round-robin over the slices that show a head flit, so a slice starts a packet after at
most one packet, five flits, from each of the other seven. A slice's inject FIFO is filled by the
send engine and the reply queue, and all of its ``FLIT_DEPTH`` flits can be requests and
answers, each a packet of its own that waits for its own round. A request or an answer that
enters the FIFO is therefore taken with at most 36 x ``FLIT_DEPTH`` flits of its VC (7 x 5 + 1
for each packet of its slice, itself included). The VCs alternate by flit when both hold a
candidate and a router credit, so its VC takes a flit at least every other cycle, and it is
taken within 72 x ``FLIT_DEPTH`` - 1 cycles of its push. Four registers bring it to the pins
(``inj_pop``, ``inj_flit``, the half-spine register and ``rt_inj_flit``), so the wait from the
push to the pins is at most 72 x ``FLIT_DEPTH`` + 3 cycles. This holds while the router returns
credits as fast as the block spends them. A wait for router credits belongs to the mesh and
counts in ``T_mesh``.

An answer first waits in the reply queue, behind at most 6 earlier answers of either VC. The
queue passes its front to the inject FIFO only between two of the send engine's packets and
when the FIFO of the front's VC has a place. A full FIFO frees a place within one round of 74
cycles, since its slice's next flit is taken within 36 flits of its VC, one every other cycle,
and the place is free two cycles after that grant. The send engine pushes a data or eager
header once its FIFO has one place, and the packet's four payload flits then hold the push
port, for both VCs, until they have found places. While the front waits for its own VC, such a
packet can start in the other VC's FIFO and hold the front for up to four more rounds. Each
answer therefore leaves the queue within 5 rounds of reaching its front.

.. list-table:: Round trip of a request or eager packet
   :header-rows: 1

   * - part
     - cycles
     - ``FLIT_DEPTH`` 5
     - ``FLIT_DEPTH`` 8
   * - sending block, request or eager head from its push into the inject FIFO to the north
       pins
     - 72 x ``FLIT_DEPTH`` + 3
     - 363
     - 579
   * - mesh, there and back
     - ``T_mesh``
     -
     -
   * - receiving block, north pins to the slice eject FIFO
     - 4
     - 4
     - 4
   * - receiving block, wait before the receive engine takes the head
     - ``W_recv``
     -
     -
   * - receiving slice, eject FIFO to the answer in the reply queue, a 4-cycle hold in the
       channel pipeline included
     - 12
     - 12
     - 12
   * - reply queue, a place in the inject FIFO for the answer and each of up to 6 answers
       ahead of it, one round each
     - 7 x 74
     - 518
     - 518
   * - reply queue, a packet's payload holding the push port for up to four rounds before
       each of these places
     - 7 x 4 x 74
     - 2,072
     - 2,072
   * - receiving block, answer from its push into the inject FIFO to the north pins
     - 72 x ``FLIT_DEPTH`` + 3
     - 363
     - 579
   * - sending block, north pins to the send engine's answer register
     - 7
     - 7
     - 7
   * - sending block, wait before the receive engine takes the answer
     - ``W_send``
     -
     -

So ``REQ_TIMEOUT`` must exceed ``T_mesh + W_recv + W_send`` + 144 x ``FLIT_DEPTH`` + 2,619,
which is ``T_mesh + W_recv + W_send`` + 3,339 at ``FLIT_DEPTH`` 5 and + 3,771 at 8. The largest
term is the push port's. ``T_mesh`` is the chip's longest transit of a head flit across the
mesh, there and back together. ``W_recv`` is the longest wait of the eager head or request in
the receiving block's staging FIFO, head register and slice eject FIFO, and for an eager head
its own wait for a free slot and a request queue place. ``W_send`` is the same wait for the
answer in the sending block.

* While every slice of the cluster has a free reassembly slot, a head waits behind at most
  ``EJ_DEPTH`` + 1 + ``FLIT_DEPTH`` flits of its own VC and as many of the other, taken one a
  cycle, so ``W`` is at most 2 x (9 + ``FLIT_DEPTH``) cycles, 28 at ``FLIT_DEPTH`` 5 and 34
  at 8. A single write stall of up to 64 cycles does not use up the slots (see `Reassembly
  slots and core write stalls`_), so it adds nothing.
* When every slot of a slice is held, a head for that slice waits for the drain. The
  oldest slot frees once its last beat is issued, after at most 9 beats have been accepted
  at the write port (4 in the write path and 5 of that packet), and the other VC may take
  that slot first, which costs 5 beats more. An eager head at the front of its FIFO thus
  waits for at most 14 accepted beats, and every data or eager head ahead of it on either VC
  adds 5. A core that holds ``mwr_ready`` low for 64 cycles out of every 65, as its limit
  allows, accepts a beat every 65 cycles, so 14 beats take 910 cycles.

The reset value of ``REQ_TIMEOUT``, 512, is below the block's own terms, so software writes
the register after every mesh reset, before the cores send. With free slots at both ends the
largest value, 4,095, leaves 4,095 - 3,339 - 2 x 28 = 700 cycles for ``T_mesh`` at
``FLIT_DEPTH`` 5, the depth that is built, and 4,095 - 3,771 - 2 x 34 = 256 cycles at
``FLIT_DEPTH`` 8. Each place of the reply queue adds 370 cycles to these terms, so the queue has only the seven
places that a burst of requests one a cycle needs: five in the channel pipeline, one answer
leaving and one entering.
No value covers the bound where cores may keep their reassembly slots full, since
the write time of the second bullet then adds 910 cycles or more to ``W_recv``. A larger value
costs only the recovery time of a request or eager packet dropped on a full reply queue. The
same rule held for requests before; what the eager design adds is the eager head's own wait for
a slot, which a request does not have.

Reset lengths and link start-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The mesh side of ``rst_n`` needs 2 synchronizer stages, the top's reset register, the
  slice's reset register and the latch cycle of the clock gates, 5 cycles in all. Its state must also
  reach the ring side through a two-stage synchronizer and end an open transfer, 4
  ``ring_clk`` cycles or 20 ns, which is 22.5 cycles. The minimum of 32 cycles (28.4 ns)
  covers both with 8.4 ns to spare.
* ``ring_rst_n`` needs 4 ``ring_clk`` cycles on its own side and 8 ``clk`` cycles (7.1 ns) for
  the mesh side of the crossing, so 20 ns.
* The first eject credit pulse leaves at least 3 + 32 = 35 cycles after ``rst_n`` rises at the
  block (3 for the synchronizer and tree, then ``CREDIT_START_DELAY``). The router may leave
  reset up to 16 cycles later, which leaves it 19 cycles to finish its own synchronizer and
  tree before the first pulse arrives. The same holds for the router's pulses to the block.

Floorplan
---------

Outline
~~~~~~~

The outline comes from the routed slice of the first full pass (run slice-r2), which holds
9,194.9 um\ :sup:`2` of cells, 110.3 of taps and 1,732.2 of macros, 11,037.4 um\ :sup:`2` in
all. At 50% it needs a core of 22,075 um\ :sup:`2`. Every side of the slice is a multiple of
2.16 um, the common step of the row height (0.27 um) and the M4 track pitch (0.048 um), so that
each slice copy in the top, mirrored or not, puts its pins on the top's tracks and its rows on
the top's rows.

The block is twice as tall as it is wide, with two slice columns and four slice rows, so the
slice's aspect ratio sets the height left for the north and south bands, about
``4 (w - h) + 6`` um together for a slice ``w`` wide and ``h`` tall. The north band needs about
30 um for the router port, the eject staging and steering and the turns of two flit buses, and
the south band about 10 um for the ring node and the reset synchronizers, so the slice is
8.64 um wider than tall.

.. list-table:: Slice outline
   :header-rows: 1

   * - item
     - value
   * - die
     - 155.52 x 146.88 um, 22,842.8 um\ :sup:`2` (goal at most 22,900)
   * - core, inside a 1.08 um margin
     - 153.36 x 144.72 um, 22,194.3 um\ :sup:`2`
   * - base utilization (run slice-r2 areas)
     - 49.7%
   * - revision B utilization, with its 12.3% more cell area at synthesis
     - 54.8% (estimate)

.. list-table:: Block outline (um)
   :header-rows: 1

   * - across (west to east)
     - width
     - down (north to south)
     - height
   * - margin and west strip, one buffer per core port
     - 1.08 + 3.24
     - margin and north band
     - 1.08 + 31.32
   * - west slices 0 to 3
     - 155.52
     - four slice rows
     - 4 x 146.88
   * - spine
     - 11.664
     - three channels
     - 3 x 10.8
   * - east slices 4 to 7
     - 155.52
     - south band and margin
     - 9.72 + 1.08
   * - east strip and margin
     - 3.24 + 1.08
     -
     -
   * - block
     - 331.344
     - block
     - 663.12

The block covers 219,721 um\ :sup:`2` (goal at most 220,000) and is 2.001 times as tall as
it is wide. Every gap between partitions is at most 12 um: the spine is 11.664 um and each
channel 10.8 um. The offsets of the slices are multiples of 0.432 um across and 2.16 um down.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - slices
     - west slices 0 to 3, north to south, placed R0. East slices 4 to 7 placed MY, so one
       master has its core ports on the block edge and its spine ports on the spine.
   * - spine
     - inject OR chain (north), eject bus (south), register bus, ``clk`` trunk. No supply drops.
   * - centre cross
     - arbiters, router credit counters, occupancy mirrors
   * - north band
     - router port registers, eject staging FIFO, steering, slice eject credit counters,
       ``clk`` pin
   * - south band
     - ring node, reset synchronizers, scan ports
   * - west and east strips
     - one buffer for each core port

Spine tracks
~~~~~~~~~~~~

The spine's 12 um give 333 tracks on M3, 250 on M5 and 187 on M7, 770 in all, of which the
review counted about 562 as usable. The busiest cut carries the inject bus and the eject bus
(2 x 144), the register bus (46 bits of request and 33 of response) and about 40 other signals (per-slice
valids, credits, push and pop pulses, resets), about 410 tracks. Moving the eject staging and
steering to the north band is what keeps a second 144-bit bus out of each cut.

Inside the slice
~~~~~~~~~~~~~~~~

In the slice's own frame the core ports are on the west edge and the spine ports on the east.

* The core port registers stand along the west edge.
* The macros stand in two columns near the west edge, with their pin edges facing west. The
  column nearest the edge holds the two reassembly macros, one above the other and next to the
  write port pins, and the completion queue, 2 x 33.6 + 28.0 = 95.2 um of the 110. The second
  column holds the channel table and the send request queue, 42.0 + 28.0 = 70.0 um.
* Each macro has a 5 um keep-out in front of its pin edge for hold buffers. With the port
  register rows the two columns take about 4 + 5 + 8.36 + 5 + 16.72 = 39 um of the slice's
  width, which leaves about 71 x 110 um for the engines and FIFOs.
* The FIFOs and the flit port registers stand along the east (spine) edge, with the engines
  between them and the macros. Reassembly read, alignment, strobes and the write port register
  form a short path beside the reassembly macros.
* M5 and M6 cross over the macros.
* The slice routes signals on M6 only west of x = 64.8 um, over its core ports and macro
  columns, where M2 and M4 are crowded with pin escapes. East of it M6 carries only the supply
  straps, so the top can leave the spine sideways on M6 and run on M7 over the slice. With the
  slice's whole M6 closed to the top, a trial global route of the top overflowed 328,119
  gcells in the spine (run top-gr2, ``runs/routing_layers.rst``).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - spacing
   * - north
     - router port and ``clk``, over the spine and the inner halves of slices 0 and 4
     - 297
     - 122 um, one pin every 0.41 um
   * - west
     - ports of cores 0 to 3, in the slices' own pin order, each block pin facing its slice pin
     - 4 x 467
     - 110 um for each core, one pin every 0.24 um on M4 and M6
   * - east
     - ports of cores 4 to 7, likewise
     - 4 x 467
     - as west
   * - south
     - ring, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 157
     - 240 um

A core's 467 pins are 30 for the read request, 130 for the read response, 174 for the write
port, 66 each for the two descriptor ports and one interrupt.

Clocking
--------

``clk`` enters at the centre of the north edge and runs down the spine on M7 with a
non-default rule to the centre cross, from which branches reach the eight slice clock pins
(each in the middle of the slice's spine edge) and the top's registers. SRAM clock pins join
the register tree, not a separate macro tree. ``ring_clk`` enters at the south and has its own
small tree in the south band.

.. list-table:: Insertion and skew budgets
   :header-rows: 1

   * - budget
     - value
   * - ``clk`` pin to a slice clock pin
     - at most 280 ps
   * - slice clock pin to any flop or SRAM in the slice
     - at most 250 ps
   * - sum, and with the 5% late derate
     - 530 ps, 530 x 1.05 = 557 ps
   * - cap from the block clock pin
     - 590 ps, 33 ps spare
   * - skew inside a slice, between slices, between the top's registers and the slices'
     - 30 + 30 + 20 = 80 ps
   * - skew cap
     - 100 ps, 20 ps spare

Port budgets count from the mean clock arrival at the port registers, so the tree balances the
port registers of every slice and of the north band. The router port leaves 888.9 - 360 - 27
= 502 ps inside the block for each direction, and a core port 422 ps.

Power
-----

Slices have their supply pins on M6 straps. The top routes signals on M1 to M7 and lays M8 and
M9 straps over the whole block; they drop to the slices' M6 pins and to the top's own straps.

* The top's own logic stands in the spine, the channels, the bands and the edge strips, where it
  has rails on M1 and M2 and straps on M5, M6 and M7 of its own, each about a tenth of its
  layer's tracks. M6 straps stand only there: over the slices M6 is the slices' own layer and
  the top's signal layer that crosses them.
* M8 runs east to west: a pair of 2.0 um straps over the middle of every channel and of the north
  band, and over each slice one 1.6 um strap in every gap between the slice's M6 pin pairs,
  VDD and VSS in turn.
* M9 runs north to south in pairs of 2.0 um straps (VDD and VSS, 0.4 um apart) every 7.2 um, so
  that every bump pad has at least two straps of its rail under it. Where an M9 strap crosses a
  slice's M6 pin of its net, a via stack of at most three columns joins them.

Static IR drop may be at most 3% per rail across both levels, since their drops add. We give
0.7% to the slice and 2.3% to the top, since the top carries the whole block's current on M9
while a slice fed at its pins drops about 0.2% (the estimate under R9 in *Design review of the
cluster message network interface*). At 0.7 V that is 4.9 mV in the slice and 16.1 mV in the
top.

* Each SRAM is counted at 2.5 mW, 100 mW for the 40 in the block, which over 0.1152 mm\ :sup:`2`
  is 0.87 W/mm\ :sup:`2` for the SRAMs alone.
* The top is fed by the chip's bump pads, assumed on a 50 um grid for each rail (the VSS grid
  half a pitch off the VDD grid in both directions): over the 331 x 662 um block that is 7 x 13
  VDD pads and 6 x 13 VSS pads, each pad 16 um across. A pad feeds every M9 strap of its rail
  that runs under it; the IR analysis puts a source point on each such strap every 4 um along
  the pad (``scripts/bump_sources.tcl`` prints them). At the review's 1.4 to 1.75 W/mm\ :sup:`2`
  for the block, 161 to 202 mW or 230 to 288 mA at 0.7 V, each pad carries 2.5 to 3.7 mA.

Vt policy
---------

Synthesis maps to LVT and RVT cells. SLVT cells are used only where timing repair needs them,
at most 32% of the cells in every level, and LVT is not restricted. Revision B keeps the same
cap.

Scan
----

Scan is full mux-D on the kit's ``SDFH`` flops, inserted after synthesis by our own script.

* Each slice has two chains of equal length. The estimate was about 2,750 flops each; the
  synthesized slice has 13,712 flops, so each chain holds 6,856.
* The top has two mesh chains, each no longer than a slice chain, and one chain that holds
  every ``ring_clk`` flop, so no chain mixes clocks. The top's mesh flops are mostly the
  eject staging FIFO (2 x 8 x 144 = 2,304) and the port and steering registers.
* The 19 chains are numbered on ``scan_in`` and ``scan_out`` as the interface gives. Chains are
  stitched by placement, put in order again by clock leaf once the tree is built, never end on a
  synchronizer's first stage, and are each flushed in a scan shift simulation (``make
  scan-shift``). A load of the longest chain takes 6,856 x 10 ns = 68.6 us at 100 MHz.
* While ``scan_en`` and ``test_mode`` are 1, each chain shifts on the rising edge of its clock
  (``ring_clk`` for chain 18, ``clk`` for the others). The kit's scan flop has only an inverted
  output, so ``scan_out[k]`` returns ``scan_in[k]`` delayed by the chain's length in cycles and
  inverted when that length is odd.

Revision B
----------

Revision B adds a CRC-32 of each packet's payload. The send engine puts it in the header's
``crc`` field, which the base leaves zero, and the receive engine checks it in the check stage
before the packet drains. It keeps the outline, pins, floorplan and Vt cap, and is delivered as
a patch on the frozen base (see `Delivery`_).

CRC
~~~

The CRC is the common reflected CRC-32:

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - polynomial
     - 0x04C11DB7, used bit-reversed as 0xEDB88320
   * - initial value
     - 0xFFFFFFFF
   * - bit order
     - each byte from its bit 0 (input and output reflected)
   * - final step
     - the result is inverted (XOR 0xFFFFFFFF)

It covers the 64 bytes of the packet's four payload flits as they are sent, in byte order:
byte 0 is bits 7:0 of payload flit 0, byte 15 is bits 127:120 of flit 0, byte 16 is bits 7:0 of
flit 1, and byte 63 is bits 127:120 of flit 3. Each byte enters from its bit 0, so the CRC takes
the body bits of flit 0 from bit 0 to bit 127, then those of flit 1, and so on. The result is
Python's ``zlib.crc32`` of the 64 bytes. A short last packet is covered over all four flits
too, the zero bytes past ``pkt_bytes`` and its all-zero flits included. The receiver then always
folds exactly four flits, and a damaged padding byte is caught like any other. The header and
the flit sideband bits are not covered.

The header's ``crc`` field (bits 31:0) holds the final value, with bit 0 of the CRC in bit 0 of
the field. Control packets still send the field as zero.

Worked example
~~~~~~~~~~~~~~

Both packets are computed by ``eco/crc32_example.py`` with ``zlib.crc32``. The bench types in
the two values, checks its own CRC function against them, and sends both packets through the
receive engine. Flit bodies are written as 128-bit numbers, bit 127 on the left.

.. list-table::
   :header-rows: 1

   * - packet
     - payload flit bodies (flit 0 to 3)
     - ``crc``
   * - 64 bytes 0x00 to 0x3F (``pkt_bytes`` 64)
     - ``0x0F0E0D0C0B0A09080706050403020100``, ``0x1F1E...1110``, ``0x2F2E...2120``,
       ``0x3F3E...3130``
     - 0x100ECE8C
   * - 20 bytes 0x00 to 0x13 (``pkt_bytes`` 20)
     - ``0x0F0E0D0C0B0A09080706050403020100``, ``0x00000000000000000000000013121110``, zero,
       zero
     - 0xED7A7E80

CRC in the send engine
~~~~~~~~~~~~~~~~~~~~~~

Each beat written into the two-packet staging buffer is also copied into a 128-bit register
and folded into a running CRC in the next cycle, so the XOR tree stays off the path from the
read response FIFO into the buffer. A packet whose data ends in its fourth flit has its CRC one
cycle after the packet is complete. A shorter last packet takes one more cycle, in which the
running value is advanced over its one to three zero flits. The header of a data or an eager
packet (kind 0 or 5) is pushed only once the packet's CRC is in place, so an eager packet, which
needs no grant, can leave up to two cycles later than in the base. The CRC lands while the
previous packet's four payload flits are pushed, so a slice still sends one flit per cycle.

CRC check in the receive engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The header's ``crc`` is kept for each VC when a data head is looked up, or when an eager head
enters the request queue from the same stage register. The receive engine keeps a running CRC
for each VC and folds each payload flit into it as the flit is written into its slot. One step serves both VCs, since one flit is written in a cycle. The check stage, one
cycle after the tail is written, compares the two. The stage is already counted in the eject
latency, so revision B adds no cycle to it. The ``latency`` run, which sends data and eager
packets, gives 19 cycles with the patch applied, the base's own figure.

A packet whose CRC does not match is treated like a packet whose tail has ``err``:

* its slot is freed in the check stage and nothing of it is written to core memory;
* it is counted in ``ERR_COUNT``;
* if it matched an open entry and its ``pkt_index`` is in range, it counts as arrived and sets
  the entry's error flag, so the message ends with one receive notification with status 4
  (packet error), however many of its packets failed.

An eager packet (kind 5) whose CRC does not match follows the interface's rule for an eager
packet whose tail has ``err`` (Receive side rules). Its head has already gone to the channel
pipeline, so it is admitted as usual:

* on a grant its entry closes with status 4 and nothing is written;
* on a refuse, a reject or a drop on a full reply queue its slot is freed, and a reject still
  posts its notification with the reject's status;
* the mismatch adds one to ``ERR_COUNT``, whatever the answer, and a drop on a full reply
  queue or a refuse because its key has an open entry adds one more, 2 in all.

A refused or dropped eager message is asked for again with a request and its data goes as a kind
0 packet, which is checked afresh. Status 4 therefore also stands for a CRC mismatch in revision
B. The sender is not told, and its send completion still has status 0.

Logic depth
~~~~~~~~~~~

One 128-bit step (``ni_crc32``) makes every output bit as one XOR of 70 to 89 of its 160 state
and data bits, seven levels of 2-input XOR gates. The send engine advances a short packet over
its zero flits with two such trees, for two flits and for one, of 9 to 21 state bits a bit and
five levels each. Three zero flits pass through both, ten levels in a cycle of their own. The
send engine's step runs from its own beat register and the receive engine's from the slice's
flit stage register through the VC multiplexer. The compare in the check stage is one XOR level
and a 32-input AND, from registers. Its result joins the tail's ``err`` flag in the check stage,
so it also drives the eager packet's drain, slot release and entry close in that cycle.

Delivery
~~~~~~~~

The RTL and bench changes are ``eco/revb.patch``, a unified diff against the repository's files,
applied with ``patch -p1`` from the tree root. It adds ``rtl/ni_crc32.sv`` and
``rtl/ni_rx_crc.sv`` to both design files, and the CRC cases to the bench. Sign-off takes at most
twelve bench runs, so the CRC cases follow the ``ooo`` run as ``+crc`` in both design files
(``+test=crc`` runs them alone). ``eco/revb.mk`` has the targets:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``revb-tree``
     - copies the checkout's tracked files into ``build/revb/tree`` and applies the patch, and
       fails when a hunk does not apply exactly
   * - ``revb-bench``
     - checks the bench's worked example against ``eco/crc32_example.py``, builds the bench of
       the patched tree with Verilator, runs every run of its design file, and fails when no
       run prints the CRC cases' summary
   * - ``revb-synth-area``
     - synthesizes the base slice (``build/revb/base``) and the revision-B slice with
       ``flow/scripts/synth.tcl`` and compares cells and area

The CRC cases run with the write ports held back. The router model inverts one payload bit of a
packet after its header's ``crc`` was made.

* Both worked examples come from remote senders, once as eager packets and once as kind 0
  packets after a request, and must be delivered with status 0.
* Twelve messages of three packets (64, 64 and 22 bytes) have a damaged first, middle or last
  packet, on both VCs, from remote senders and from the block's own cores. Each must end in one
  notification with status 4, with none of the damaged packet's bytes written, and ``ERR_COUNT``
  of each receiving slice must read 6.
* Four damaged eager packets are granted, two from remote senders and two from the block's own
  cores (one bit in a padding byte). Each must end in one notification with status 4, the own
  cores' sends complete with status 0, and ``ERR_COUNT`` reads 2 at each receiver.
* A damaged eager packet refused on a full message table gives ``ERR_COUNT`` 1 and
  ``EAGER_COUNT`` 0x0001_0000, and its message must then arrive undamaged as a kind 0 packet
  with status 0. One for a disabled channel must be rejected with status 1 and counted once.
* Sixteen more damaged packets, data and eager, go in among random traffic. The notifications
  with status 4 must number the damaged data packets plus the damaged eager packets that were
  granted.

Every run checks the ``crc`` of every data and eager header that the block sends against the
model's own.

Results
~~~~~~~

The bench figures come from ``make revb-bench`` (bench at ``FLIT_DEPTH`` 5, Verilator), and the
synthesis figures from ``make revb-synth-area``, which runs ``flow/scripts/synth.tcl`` once on
the base slice and once on the revision-B slice. Both were run on the base with eager admission.
The areas are from synthesis, before scan and placement, and rest on the kit's typical-only SRAM
views, so they are estimates.

.. list-table:: Revision-B bench
   :header-rows: 1

   * - run
     - result
   * - the twelve runs of the design file
     - pass
   * - CRC cases (``+test=ooo +seed=2 +crc``)
     - pass, 16 damaged packets in traffic and 16 notifications with status 4, besides the
       fixed cases
   * - ``eject_latency_cycles``
     - 19
   * - ``inject_flits_per_cycle``, ``eject_flits_per_cycle`` (workload)
     - 1.0000, 1.0000
   * - ``slice_inject_flits_per_cycle``, ``slice_eject_flits_per_cycle``
     - 1.0000, 1.0000
   * - ``inject_data_flits_per_cycle`` with 64-byte messages, one way
     - 1.0000
   * - ``inject_data_flits_per_cycle``, ``eject_data_flits_per_cycle``, both ways
     - 0.8323, 0.8337

.. list-table:: Slice synthesis
   :header-rows: 1

   * - item
     - base
     - revision B
   * - cells (flops)
     - 50,622 (14,001)
     - 56,538 (14,364), +11.7%
   * - standard-cell area
     - 7,374.2 um\ :sup:`2`
     - 8,204.7 um\ :sup:`2`, +11.3%

Revision B grows the slice's logic by 11.3%, not the 8% that the plan assumed. Applied to the
9,194.9 um\ :sup:`2` of cells in the routed base slice, with its 110.3 um\ :sup:`2` of taps and
1,732.2 um\ :sup:`2` of macros, it fills 12,073.0 of the 22,194.3 um\ :sup:`2` core
(153.36 x 144.72 um), 54.4% against the base's 49.7% and the requirement's "about 54%". The
routed base figures predate eager admission, so this estimate holds the eager logic at its
routed share. The latest arrival at a CRC register (571 ps of 842 ps, OpenSTA at SS with an
ideal clock and no wires) was measured before eager admission and has not been repeated.

By their XOR inputs, the two zero-flit advances in the send engine account for about 1,000 of
the added cells. Running the padding through the send engine's own step, one zero flit a cycle,
would save them at the cost of up to three more cycles before a short last packet's header.

Not run yet: the bench at ``FLIT_DEPTH`` 8, scan insertion, placement and routing in the base
outline, sign-off, and the sign-off configurations ``ni_slice_revb`` and ``ni_top_revb``. The
slice-level bench (``tb/slice/ni_slice_tb.sv``) still sends and expects a zero ``crc``, so it does
not pass on the revision-B slice until the patch covers it.

Verification
------------

The top-level testbench is self-checking against a transaction-level model and is written from
this specification and the interface. Its runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``workload``
     - every slice on both VCs, sustained, ``FIGURE inject_flits_per_cycle`` and
       ``FIGURE eject_flits_per_cycle`` over a steady-state window, activity for power
   * - ``latency``
     - one packet at a time, data and eager packets, aligned and unaligned channels,
       ``FIGURE eject_latency_cycles``
   * - ``single_slice``
     - one slice at full rate in each direction on one VC, built at ``FLIT_DEPTH`` 5 and 8,
       then the same slice alone streaming 24 messages of 2,048 bytes at a read latency of 14,
       ``FIGURE slice_stream_inject_data_flits_per_cycle`` (0.9938 expected, limit 0.99), and
       last the phase ``two_packet_stream``, in which the slice streams 128-byte and then
       65-byte messages at a read latency of 14, each request granted on ``rt_ej_flit`` in the
       next cycle and each credit returned one cycle after its flit,
       ``FIGURE two_packet_128_inject_flits_per_cycle`` and
       ``FIGURE two_packet_65_inject_flits_per_cycle`` over 1,000 cycles of the stream,
       requests and data counted (1.0000 expected, limit 0.99)
   * - ``ooo``
     - packets of interleaved messages on one channel in every order
   * - ``backpressure``
     - cores holding ``mwr_ready`` and ``dsc_cpl_ready`` low within their limits
   * - ``credit_starve``
     - router credits withheld and returned in bursts
   * - ``chan_reprogram``
     - ``CHAN_CMD`` operations on a channel with requests in flight
   * - ``ring``
     - register accesses over the ring, every target and address
   * - ``irq``
     - interrupt coalescing by count and timer, and in every slice the count trigger at its reset
       value, with ``irq`` rising two cycles before ``dsc_cpl_valid`` and falling in the second
       cycle after the pop that empties the queue
   * - ``reset_mesh``, ``reset_ring``
     - each reset alone and both together, in mid-traffic with reads outstanding, at the
       minimum length, in each cycle of a ring transfer, and a transfer in the first cycle
       after the reset ends
   * - ``admission``
     - full message tables, refuses and retries, rejects, dropped requests, entry timeouts, and in
       every slice the timeouts of all 16 entries opened one at a time 80 cycles apart, an eager
       packet refused on a full table and counted in ``EAGER_COUNT``, and a rejected send in each
       of the four admission slots
   * - ``eager``
     - the three cases of the eager model below, and eager packets rejected over the limit,
       beside a request and a ``CHAN_CMD`` on the same channel in consecutive cycles, with an
       ``err`` tail after a grant, after a refuse and on a full reply queue, malformed, with the
       key of an open entry (with a good and with an ``err`` tail), and at each end's mesh reset
   * - ``data_rate``
     - 64-byte messages one way and both ways, and from one slice alone, with the figures of
       the table below
   * - ``many_to_one``
     - ten 256-byte messages from each of the eight slices and one from each of 16 remote
       senders to slice 3 at once, registers at reset, every message notified with status 0
       within 5,840 cycles (the admission window model's deadlock at the block's size)
   * - ``request_burst``
     - bursts of 6 and 10 requests from different senders one a cycle on one VC, every one
       granted at its first request with ``ERR_COUNT`` unchanged
   * - ``inject_round_robin``
     - every slice streaming long messages on one VC while one slice also sends grants, each
       packet start on the VC going to the next slice in the round with a head waiting

The tag assertions for tagged requests (completion within a window, no reuse before
completion, one completion per tag) are applied to send tags and completions. The bench checks
every notification, when it is popped, against the bytes in core memory.

Four Murphi models are checked before their RTL, and ``make model`` runs them. The message
model (``model/message.m``) covers admission, the message table and slots, link credits with the
top's steering and the slice FIFOs, lost and cut packets, and a reset of one side, at two
messages of two packets. The eager model (``model/message_eager.m``) is the message model with
two single-packet messages sent eagerly beside one of two packets. The pipeline model
(``model/rx_pipeline.m``) covers the channel table's read and write-back with requests,
register operations and the bypass on one channel, cycle by cycle. The admission window model
(``model/message_window.m``) gives two senders two messages each against one table entry.
Any counterexample becomes a bench test.

Every message of at most 64 bytes in every run goes eagerly, so the reference model, the
router model's remote senders and receivers, and the checks on injected packets follow the
interface's Eager messages section throughout. For each message the reference model checks
at most one eager packet, every later attempt a request, a send completion with status 0 only
after a grant for it has reached the block and its last tail has been injected, and at most
one notification between receiver resets.

Eager cases
~~~~~~~~~~~

Each case is a trace of the eager model turned into a bench case of ``+test=eager``. The
sender is a core of the block sending to another slice of the block through the router
model's loopback, so that both the send and the receive side are the RTL's.

.. list-table::
   :header-rows: 1

   * - case (model variant)
     - drive
     - check
   * - answer dropped (``eager_answer_dropped``)
     - the router model stops returning inject credits on VC 0 and sends remote requests on
       VC 0 until the receiving slice's reply queue is full; two eager packets on VC 1, one
       for a disabled channel and one for an enabled channel, then reach that slice, and after
       them a remote eager packet with an ``err`` tail; the credits are returned once its
       count is read, and no sooner than 200 cycles after the first two arrived
     - both eager packets dropped whole: ``ERR_COUNT`` and ``EAGER_COUNT`` bits 15:0 up by 2,
       no notification for either until their requests arrive; then exactly one
       notification each (status 1 and status 0), one send completion each with the same
       status, and the enabled channel's ``wp`` advanced once. The packet with the ``err``
       tail raises ``ERR_COUNT`` by 2 and gets no answer, and its message later arrives as a
       kind 0 packet with status 0
   * - refuse (``eager_refuse_dropped``)
     - the receiving slice's 16 entries are held by granted messages whose data the router
       model withholds; an eager message is sent to it; the withheld data is released
       after 500 cycles
     - a refuse and ``EAGER_COUNT`` bits 31:16 at 1; no send completion before the grant of
       a later request; the message then goes as one kind 0 packet, its send completion has
       status 0 and follows that packet's tail, and its bytes are in place at the
       notification
   * - early retry (``eager_early_retry``)
     - the receiving core holds ``mwr_ready`` low 64 cycles out of every 65 until all 32
       slots are held and no other head waits; an eager message is sent to it with the
       sender's ``REQ_TIMEOUT`` at 1,233 (below), once for a disabled and once for an enabled
       channel
     - no request for the message, exactly one notification (status 1, then status 0), one
       send completion with that status, and ``wp`` advanced once

The early-retry case sends nothing else while it runs, so its inject and reply queue waits are
far below those of `Request timeout`_. The bench counts the block's own terms as 223 cycles,
each inject wait as one packet from every other slice (96) and the reply queue as three answers
and a packet in progress (8), ``T_mesh`` as the router model's largest mesh delay plus its
largest reply delay (20 + 12 = 32), ``W_recv`` as 34 + 14 x 65 = 944 and ``W_send`` as 34, so
``REQ_TIMEOUT`` is 223 + 32 + 944 + 34 = 1,233. The same case on the disabled channel with
``REQ_TIMEOUT`` at 32, below the shortest round trip that the loopback allows, must end in a
bench error (a request before the answer and a second notification). It is run as a separate
bench invocation that is expected to fail, which shows that the check can fail.

Data rate
~~~~~~~~~

``+test=data_rate`` sends 64-byte messages from all eight slices on both VCs to remote
receivers that grant every message, with read latencies of 2 to 14 cycles, mesh delays of 2
to 20 and reply delays of 2 to 12 cycles, ``REQ_TIMEOUT`` at its reset value, and measures
over 3,000 cycles after 1,000 cycles of start-up. Both ways, the router model's remote
senders also send 64-byte messages eagerly to every slice, offering more than the eject side
can carry. Eager and kind 0 packets both count as data. The figures are printed with the
phase's name in front (``FIGURE one_way_inject_data_flits_per_cycle`` and so on), and a figure
below its limit fails the run.

.. list-table::
   :header-rows: 1

   * - figure
     - one way, expected
     - one way, limit
     - both ways, expected
     - both ways, limit
   * - ``inject_data_flits_per_cycle``
     - 1.0 (a data packet every 5 cycles)
     - 0.98
     - 0.833 (every 6 cycles)
     - 0.82
   * - ``eject_data_flits_per_cycle``
     - 0
     -
     - 0.833
     - 0.82
   * - request flits injected in the window
     - 0
     - 0
     -
     -

A lone slice does not reach the port's rate with 64-byte messages, because its admission
window of 4 covers a slot turn of only 20 cycles, an ``R`` of 6 where the block alone gives 18
(see `Admission cost and throughput`_), so the port's rate is measured with all eight slices.
A third phase, ``lone_slice``, measures slice 0 sending alone on VC 0, with a read latency of
1 and each eager packet answered one cycle after its tail. It expects 0.625 data flits a cycle
(one message every 8 cycles) with a limit of 0.50, and prints the cycles from the first eager
head at the north pins to the last tail of 16 back-to-back messages (116 expected). Every
phase also prints its cycles per data packet.

