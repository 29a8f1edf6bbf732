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

We follow one message of ``P`` packets from a core in one cluster to a receive channel of a
core in another cluster, with no contention.

1. The core posts a send descriptor. The slice's send engine pops it from the send request
   queue, gives it the slice's next sequence number and sends a request, a single flit.
2. In the receiving slice the request enters the receive pipeline. The channel's entry is
   read from the channel table, checked against its enable bit and its size, and written
   back with ``wp`` advanced by the message length. A message table entry is opened with
   the message base and a count of ``P`` missing packets, and a grant goes into the reply
   queue, from which it leaves through the slice's own inject FIFO.
3. The grant reaches the sending slice's receive engine, which hands it to the send engine.
   The send engine reads the message from core memory in 128-bit beats and builds each
   packet, one header flit and four payload flits, in its two-packet staging buffer. A
   packet is pushed into the inject FIFO only when it is whole.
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
  clear (see `Sequence numbers`_).
* It sends the request and waits for the answer. A refuse restarts the request after
  ``RETRY_DELAY`` cycles, and a request without an answer is sent again after
  ``REQ_TIMEOUT`` cycles. A reject ends the message with a send completion that carries the
  reject's status.
* For a granted message it reads the data with up to 16 reads outstanding and builds packets
  in the staging buffer. A short last packet still carries four payload flits, zero past its
  byte count, and states its byte count in ``pkt_bytes``. The buffer holds whole packets so
  that revision B can put the payload CRC into the header before the header is pushed.
* The send completion is posted when the last packet's tail enters the inject FIFO.

Receive engine
~~~~~~~~~~~~~~

* The eject FIFOs (one per VC) feed a framing stage that follows ``head``, ``tail`` and
  ``err``. A packet that a new head cuts short, or whose tail has ``err`` set, is discarded.
* Requests and ``CHAN_CMD`` operations share one pipeline around the channel table. The
  table is single-port without a write mask, so each operation is an atomic read-modify-write
  of the whole entry. An operation is held while an earlier one on the same channel is
  between its read and its write-back, and takes the entry from the write-back bypass.
* A request checks the channel's enable bit (in flops) and whether ``wp + len_m1 + 1`` fits
  in ``size``. It then opens a message table entry (16 entries) and queues a grant, or queues
  a refuse or a reject. The reply queue holds four replies. A request that finds it full is
  dropped, and the sender's ``REQ_TIMEOUT`` brings it back. A request whose source and
  sequence number already have an open entry is granted again with no new reservation.
* Grants, refuses and rejects addressed to this slice are passed to the send engine.
* A data packet looks up its entry by source and sequence number, and is discarded and
  counted if there is none. Its four payload flits go into one of 32 reassembly slots of
  64 bytes (two ``fakeregfile_128x64`` side by side, 128 bits wide). A check stage follows,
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
without a round trip to the slice. There is one round-robin 8-to-1 arbiter for each VC at
the centre cross. It starts a packet only when the mirror holds the packet's tail, and stays
on that slice for the packet's flits. A 2-to-1 choice then alternates between the VCs that
hold a router credit. The grant is registered and pops the slice's flit into its
``inj_flit`` register. Every other slice holds ``inj_flit`` at zero, so the merge is an OR
chain that runs north along the spine from the south slices, and every cut of the spine
carries one inject bus. The merged flit is registered at the north port.

Router credits
~~~~~~~~~~~~~~

Two counters, one for each VC of the router's input buffer, start at zero, are decremented on
each grant and are incremented on each ``rt_inj_credit`` pulse.

Ejection
~~~~~~~~

The north input register feeds the eject staging FIFO in the north band, ``EJ_DEPTH`` = 8
flits for each VC, which is what the router's eject credits count. A credit pulse goes to the
router when a flit leaves the staging FIFO. The head flit of each VC is steered to its slice
when the top's eject credit counter for that slice and VC is not zero. The steering register
drives one 144-bit bus south along the spine to all eight slices, with a valid for each
slice. After a mesh reset the top discards eject flits until one has ``head`` set, and counts
them in ``EJ_DROP_COUNT``.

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
  completions, and open message table entries and channel enables are cleared, while SRAM
  contents survive. Until the ring enables a channel again, a request for it is rejected
  with status 1. ``NODE_ID`` and every other register return to their reset values, so the ring
  must write them again before traffic. The sequence counters keep their values, so no number
  is reused while the old messages may still be in the mesh. A ring transfer open in the mesh
  domain ends with status 2, and the held crossing data, which has no reset, is not touched.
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
     - block: north input register, staging FIFO, credit register at the pin (3). Router:
       credit input, counter, flit at the pin (about 3)
     - about 6
     - ``EJ_DEPTH`` = 8
     - 2
   * - block to router inject
     - block: credit input register, spine run to the centre cross, VC counter, grant
       register, slice ``inj_flit`` register, OR chain stage, north output register (7),
       and 2 cycles for wire stages. Router: its own part, flit in to credit out
     - about 9 + router
     - ``RT_DEPTH`` = 12
     - 3, for the router's part
   * - top to slice eject credit
     - steering register, slice eject FIFO and pop, ``ej_credit`` register, top input register,
       counter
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
* ``RT_DEPTH`` = 12 covers the block's 9 cycles with 3 left for the router's own part, from a
  flit at its input pin to the credit pulse for that slot at its output pin.
* Both slice loops are 5 cycles with every wire stage counted, so at the flit level
  ``FLIT_DEPTH`` = 5 gives exactly one flit per cycle per slice and VC, with no spare cycle. Any further stage on the
  spine drops a slice at depth 5 to 5/6 of full rate, which is why the bench is built at
  depths 5 and 8 and runs ``+test=single_slice`` at both.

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
   * - eject staging FIFO
     - 2
   * - steering register, bus south on the spine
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

As built, the flit reaches the slice pins 2 cycles after the block pins (north input register
and steering register, the staging FIFO bypassed when empty), is registered at the slice pin,
and the receive engine presents the fifth beat 15 cycles after the eject FIFO write. The
``+test=latency`` run measures 18 cycles at commit ``1f9dad5``, 2 under the bound.
The slice's eject port register adds one cycle to the top-to-slice eject credit loop, which
is then 5 cycles, the most that ``FLIT_DEPTH`` = 5 allows.

An aligned packet ends at cycle 16. A data packet does not read the channel table, because its
space was reserved at admission. The 3 spare cycles are for wire stages that placement may call
for, and revision B's CRC compare uses the check stage that is already counted.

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

Admission adds one request flit, from the sender, and one reply flit, from the receiver, to
each message of ``P`` packets (``5P`` flits). Control packets are single flits with ``head``
and ``tail`` set. The arbiter handles them as one-flit packets, the eject path steers them
like any flit, and the receive engine takes them without stalling. The router port therefore
still moves one flit per cycle in each direction, and the target, which is stated in flits at
the port, holds. The cost falls on the payload share of those flits.

.. list-table:: Payload share of port flits
   :header-rows: 1

   * - message
     - packets
     - one-way traffic, ``5P / (5P + 1)``
     - every slice sending and receiving, ``5P / (5P + 2)``
   * - 64 bytes
     - 1
     - 83.3%
     - 71.4%
   * - 256 bytes
     - 4
     - 95.2%
     - 90.9%
   * - 1 KiB
     - 16
     - 98.8%
     - 97.6%
   * - 16 KiB
     - 256
     - 99.9%
     - 99.8%

The requirement's equivalent of one 64-byte packet every five cycles is therefore met for
long messages and not for single-packet ones, which send one every six cycles one way.

The round trip of the request is hidden only while the send engine has requests open for the
messages queued behind the one it is sending. With a round trip of ``R`` cycles, a slice
sending at full rate needs about ``R / (5P + 1)`` requests open, for example 17 for 64-byte
messages and ``R`` = 100.

The message table bounds the receiver in the same way. An entry lives from the grant to the
last write beat, about ``G + 5P + 12`` cycles, where ``G`` is the time from the grant leaving
the receive pipeline to the first data header at the receiver's north pins. At full rate a
message arrives every ``5P + 1`` cycles, so 16 entries hold full rate while
``(G + 5P + 12) / (5P + 1) <= 16``.

.. list-table:: Longest grant-to-data time at full rate with 16 entries
   :header-rows: 1

   * - message
     - ``G`` at most (cycles)
   * - 64 bytes
     - 16 x 6 - 17 = 79
   * - 256 bytes
     - 16 x 21 - 32 = 304
   * - 1 KiB
     - 16 x 81 - 92 = 1,204

Past these, requests are refused and asked again after ``RETRY_DELAY``, which costs throughput
and loses nothing.

Sequence numbers
~~~~~~~~~~~~~~~~

Each slice numbers its messages with a 16-bit counter, so a number comes round after 65,536
messages. A message that is granted puts at least six flits through its slice's injection
(one request and one data packet), and the slice injects at most one flit per cycle, so
65,536 such messages take at least 65,536 x 6 = 393,216 cycles, or 349.5 us. The longest
entry timeout is 4,095 x 64 = 262,080 cycles (233 us), which leaves 131,136 cycles (116.6 us)
for the mesh to deliver the last packet of a message. The reset value of ``MSG_TIMEOUT``
gives 1,024 x 64 = 65,536 cycles (58.3 us).

A rejected message takes a number with only its request flit. The bound above therefore
holds only while a slice gives out a new number at most once every six cycles, which costs
nothing for granted traffic, whose messages take at least six cycles each.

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

The slice's area is set by its cells and five macros at 50% utilization. We estimate the cells
from their composition. A slice holds at least 5,500 flops, mostly the four flit FIFOs
(4 x 6 x 144 = 3,456 at the planned depth), the staging buffer and the port registers.

.. list-table:: Slice area estimate
   :header-rows: 1

   * - item
     - area (um\ :sup:`2`)
   * - five macros (see Memories)
     - 1,732
   * - 5,500 scan flops, ``SDFHx1`` (1.35 x 0.27 um)
     - 2,005
   * - 20,500 other cells, at an assumed 0.09 um\ :sup:`2` each
     - 1,845
   * - cells after scan, before placement
     - 3,850
   * - cells after 12% growth to routing (8 to 24% seen in earlier ASAP7 blocks here)
     - 4,312
   * - cells and macros
     - 6,044
   * - slice at 50% utilization
     - 12,088, so 110 x 110 um (12,100)

Across the 8 to 24% range of growth the side comes out at 108.5 to 114.1 um, and at
110 x 110 um base utilization would be 48.7 to 53.8%, and revision B's (8% more slice logic)
51.4 to 56.9%. The estimate is not good enough to fix the outline, so the outline is set from
the slice's measured area after the first full pass (scanned, clock tree built, routed), at
50% for the base and checked against revision B at about 54%, and joins the limits at RTL
freeze.

The block is a rectangle twice as tall as it is wide, with the slices in two columns of four.

.. list-table:: Block outline (um)
   :header-rows: 1

   * - across (west to east)
     - width
     - down (north to south)
     - height
   * - west strip, one buffer per core port
     - 4
     - north band
     - 16
   * - west slices 0 to 3
     - 110
     - slice rows 0 and 1, with a 2 um gap
     - 222
   * - spine
     - 12
     - centre channel
     - 12
   * - east slices 4 to 7
     - 110
     - slice rows 2 and 3, with a 2 um gap
     - 222
   * - east strip
     - 4
     - south band
     - 8
   * - block
     - 240
     - block
     - 480

Every gap between partitions, the spine included, is at most 12 um. The block's core area is
115,200 um\ :sup:`2`, of which the slices take 96,800 (84%).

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
M9 straps over the whole block, which drop to the slices' M6 pins and to the top's own M5
straps. The top has no M6 straps of its own, since its M6 is the signal layer that crosses the
slices.

Static IR drop may be at most 3% per rail across both levels, since their drops add. We give
0.7% to the slice and 2.3% to the top, since the top carries the whole block's current on M9
while a slice fed at its pins drops about 0.2% (the estimate under R9 in *Design review of the
cluster message network interface*). At 0.7 V that is 4.9 mV in the slice and 16.1 mV in the
top.

* Each SRAM is counted at 2.5 mW, 100 mW for the 40 in the block, which over 0.1152 mm\ :sup:`2`
  is 0.87 W/mm\ :sup:`2` for the SRAMs alone.
* The top is fed at source points on its M9 straps under the chip's bump pads, assumed on a
  50 um grid for each rail, 4.8 x 9.6, about 46 sources per rail over the block. At the review's
  1.4 to 1.75 W/mm\ :sup:`2` for the block, 161 to 202 mW or 230 to 288 mA at 0.7 V, each
  source carries 5.0 to 6.3 mA.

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
``crc`` field, which this revision leaves zero. The receive engine computes it as the payload
flits are written and compares it in the check stage, and on a mismatch posts an error
completion in place of the drain, within the same 20 cycles. It keeps the outline, pins,
floorplan and Vt cap, at about 54% slice utilization, and is delivered as a patch in ``eco/``
that make applies to a copy of the RTL, with its own sign-off configuration.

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
     - one packet at a time, aligned and unaligned channels, ``FIGURE eject_latency_cycles``
   * - ``single_slice``
     - one slice at full rate in each direction on one VC, built at ``FLIT_DEPTH`` 5 and 8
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
     - interrupt coalescing by count and timer
   * - ``reset_mesh``, ``reset_ring``
     - each reset alone and both together, in mid-traffic with reads outstanding, at the
       minimum length, in each cycle of a ring transfer, and a transfer in the first cycle
       after the reset ends
   * - ``admission``
     - full message tables, refuses and retries, rejects, dropped requests, entry timeouts

The tag assertions for tagged requests (completion within a window, no reuse before
completion, one completion per tag) are applied to send tags and completions. The bench checks
every notification, when it is popped, against the bytes in core memory.

Two Murphi models are checked before their RTL, and ``make model`` runs them. The message model
(``model/message.m``) covers admission, the message table and slots, link credits with the
top's steering and the slice FIFOs, lost and cut packets, and a reset of one side, at two
messages of two packets. The pipeline model (``model/rx_pipeline.m``) covers the channel
table's read and write-back with requests, register operations and the bypass on one channel,
cycle by cycle. Any counterexample becomes a bench test.
