Interface of the cluster message network interface
===================================================

The block connects the eight cores of a cluster to the cluster's mesh router. A core posts
a send descriptor, and its slice reads the message from core memory and injects it into
the mesh as packets. Packets that arrive for a core are written into one of the core's
receive channels in core memory, and the core learns of sends and receives from a
completion queue and an interrupt. This document gives what is seen at the ports and
registers. The floorplan and clocking are in the specification.

Conventions
-----------

* ``clk`` is the mesh clock (1.125 GHz) and ``ring_clk`` the register ring clock (200 MHz),
  asynchronous to each other. Every port except the resets and ``ring_*`` is on ``clk``.
* All valid/ready ports use the usual rule: a transfer happens in a cycle where both
  ``valid`` and ``ready`` are high at the rising edge of ``clk``. Once ``valid`` is asserted,
  it and the data stay unchanged until the transfer. ``ready`` may depend on nothing of the
  other side's ``valid`` within the cycle, in either direction.
* Bit 0 of a byte vector is the byte at the lowest address (little-endian). Byte ``i`` of a
  128-bit beat is bits ``8i+7:8i``.
* Core addresses are 28-bit byte addresses. Read and write beats are 16-byte aligned, so
  address bits 3:0 of ``mrd_req_addr`` and ``mwr_addr`` are always zero.
* Addresses wrap at 2\ :sup:`28`, so a buffer or a message that passes the top of core memory
  continues at address 0.

Block ports
-----------

Router port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rt_inj_valid``
     - out
     - 1
     - a flit is on ``rt_inj_flit`` this cycle
   * - ``rt_inj_vc``
     - out
     - 1
     - virtual channel of the flit
   * - ``rt_inj_flit``
     - out
     - 144
     - flit (see Flit format)
   * - ``rt_inj_credit``
     - in
     - 2
     - one pulse per flit slot freed in the router's input buffer of VC 0 / VC 1
   * - ``rt_ej_valid``
     - in
     - 1
     - a flit is on ``rt_ej_flit`` this cycle
   * - ``rt_ej_vc``
     - in
     - 1
     - virtual channel of the flit
   * - ``rt_ej_flit``
     - in
     - 144
     - flit
   * - ``rt_ej_credit``
     - out
     - 2
     - one pulse per flit slot freed in the block's eject staging buffer of VC 0 / VC 1

The link is credit-based with no ``ready``. A sender may send a flit on a VC only while it
holds a credit for that VC, and each flit uses one. Flits of one packet on one VC are sent
in order, and packets on one VC are not interleaved. Flits of the two VCs may interleave.

* The router's input buffer holds ``RT_DEPTH`` = 12 flits per VC. The block's part of that
  credit loop (credit pulse at the pin to flit at the pin) is at most 9 cycles (6 in the RTL,
  with 3 kept for wire stages that placement may add), so the router must return a slot's
  credit within 3 cycles of the flit reaching its input pin.
* The block's eject staging buffer holds ``EJ_DEPTH`` = 8 flits per VC. A flit's slot is freed,
  and its ``rt_ej_credit`` pulse sent, when the flit moves on to the VC's head register. The
  pulse is at the pin 3 cycles after the flit at the earliest, so the router's part of the loop
  may be up to 5 cycles. While a VC waits on a slice, the block holds up to ``EJ_DEPTH`` + 1 flits
  of it, one of them in the head register.

Core ports (west edge for cores 0 to 3, east edge for cores 4 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each core ``N`` (0 to 7) has the ports below with the prefix ``coreN_``. The slice has the
same ports without the prefix.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``mrd_req_valid``, ``mrd_req_ready``
     - out, in
     - 1, 1
     - memory read request handshake
   * - ``mrd_req_addr``
     - out
     - 28
     - address of one 16-byte beat
   * - ``mrd_rsp_valid``, ``mrd_rsp_ready``
     - in, out
     - 1, 1
     - read response handshake
   * - ``mrd_rsp_data``
     - in
     - 128
     - the 16 bytes read
   * - ``mwr_valid``, ``mwr_ready``
     - out, in
     - 1, 1
     - memory write handshake (posted, no response)
   * - ``mwr_addr``
     - out
     - 28
     - address of one 16-byte beat
   * - ``mwr_data``
     - out
     - 128
     - write data
   * - ``mwr_strb``
     - out
     - 16
     - byte enables, bit ``i`` for byte ``i``; never all zero
   * - ``dsc_post_valid``, ``dsc_post_ready``
     - in, out
     - 1, 1
     - send descriptor handshake
   * - ``dsc_post_data``
     - in
     - 64
     - send descriptor
   * - ``dsc_cpl_valid``, ``dsc_cpl_ready``
     - out, in
     - 1, 1
     - completion pop handshake
   * - ``dsc_cpl_data``
     - out
     - 64
     - completion at the head of the completion queue
   * - ``irq``
     - out
     - 1
     - interrupt, level

Rules that the cores must keep and that the bench checks:

* Read responses return in request order, one per request, after any number of cycles. The
  slice keeps at most 16 reads outstanding and holds ``mrd_rsp_ready`` high whenever it has a
  read outstanding, so a response is never refused. ``mrd_rsp_ready`` may also be high while no
  read is outstanding. For one slice to inject at one flit per cycle, the read latency
  (request accepted to response valid) must be at most 14 cycles. A slice that sends alone
  stays under one flit per cycle with messages of at most 128 bytes, at any read latency
  (specification, Admission cost and throughput).
* A core may hold ``mwr_ready`` low for at most 64 consecutive cycles. A slice that cannot
  write stops taking eject flits, which stalls that VC for all eight slices (see Ordering
  and shared resources).
* ``dsc_cpl_ready`` may be low for any number of cycles.
* A core may reuse a send tag only after it has popped that tag's send completion.

Register ring (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous
   * - ``ring_in_valid``
     - in
     - 1
     - a ring word is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 56
     - ring word (see Ring word format)
   * - ``ring_out_valid``
     - out
     - 1
     - a ring word is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 56
     - ring word

Clocks, resets and test (south edge, ``clk`` at the north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - mesh clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - mesh reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode, and high only while ``test_mode`` is high
   * - ``test_mode``
     - in
     - 1
     - test mode (clock gates open); 0 in functional mode
   * - ``scan_in``
     - in
     - 19
     - scan chain inputs: ``2s+c`` is chain ``c`` of slice ``s``, 16 and 17 the top's mesh
       chains, 18 the ring chain
   * - ``scan_out``
     - out
     - 19
     - scan chain outputs, same numbering

Flit format
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 143
     - ``head``
     - first flit of a packet
   * - 142
     - ``tail``
     - last flit of a packet
   * - 141
     - ``err``
     - set by the router on a tail that it adds to end a cut packet
   * - 140:128
     - reserved
     - zero when sent, ignored when received
   * - 127:0
     - body
     - header fields in a head flit, 16 payload bytes otherwise

A data packet (kind 0) and an eager packet (kind 5) are each a head flit and four payload
flits, with ``tail`` on the fourth payload flit. A control packet (request, grant, refuse,
reject) is a single flit with ``head`` and ``tail`` both set. Payload flit ``k`` (0 to 3) of a
data or eager packet carries bytes ``16k`` to ``16k+15`` of the packet. A short last packet
still has four payload flits, and bytes past its byte count are zero.

Header format
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:124
     - ``kind``
     - 0 data, 1 request, 2 grant, 3 refuse, 4 reject, 5 eager; other values are discarded and
       counted
   * - 123:118
     - ``dst_node``
     - destination cluster
   * - 117:115
     - ``dst_core``
     - destination core in that cluster
   * - 114:109
     - ``src_node``
     - source cluster
   * - 108:106
     - ``src_core``
     - source core
   * - 105:98
     - ``channel``
     - receive channel at the destination
   * - 97:82
     - ``seq``
     - the sender's message sequence number
   * - 81:74
     - ``pkt_index``
     - packet index in the message, 0 to 255
   * - 73:60
     - ``len_m1``
     - message length in bytes minus one (1 to 16,384 bytes)
   * - 59:53
     - ``pkt_bytes``
     - bytes in this packet, 1 to 64 (data and eager packets)
   * - 52:50
     - ``status``
     - reason in a reject, zero otherwise (completion status codes)
   * - 49:32
     - reserved
     - zero when sent, ignored when received
   * - 31:0
     - ``crc``
     - reserved for revision B's CRC-32 of the payload; zero in this revision

A message of ``L`` bytes has ``ceil(L/64)`` packets. Packet ``i`` carries bytes ``64i`` to
``min(64i+63, L-1)``. Control packets carry ``kind``, both addresses, ``channel``, ``seq`` and
``len_m1``, and in a reject the ``status``. Their ``pkt_index`` and ``pkt_bytes`` are zero. An
answer carries this node's ``NODE_ID`` as ``src_node``. For a grant, refuse or reject, the ``dst`` fields
name the sender of the request or eager packet and the ``src`` fields the receiver.

A message is identified at the receiver by (``src_node``, ``src_core``, ``seq``). The sender's
tag never leaves the slice.

Eager header
~~~~~~~~~~~~

A message of at most 64 bytes is sent as one eager packet, which carries its own admission
request (see `Eager messages`_). Its header fields are:

.. list-table::
   :header-rows: 1

   * - field
     - value in an eager packet
   * - ``kind``
     - 5
   * - ``dst_node``, ``dst_core``, ``channel``
     - from the descriptor
   * - ``src_node``, ``src_core``
     - ``NODE_ID`` and the sending core
   * - ``seq``
     - the message's sequence number, as a request would carry it
   * - ``pkt_index``
     - 0
   * - ``len_m1``
     - 0 to 63
   * - ``pkt_bytes``
     - ``len_m1`` + 1
   * - ``status``, reserved
     - zero
   * - ``crc``
     - zero in this revision; in revision B the CRC-32 of the four payload flits, as for a data
       packet

The receiver treats a kind 5 head as malformed when ``tail`` is set on it, ``len_m1`` is over
63, ``pkt_index`` is not 0 or ``pkt_bytes`` is not ``len_m1`` + 1. A malformed eager packet is
discarded whole and counted in ``ERR_COUNT``, and gets no answer.

The receiver answers an eager packet with one control flit, built as the answer to a request:
``dst_node`` and ``dst_core`` name the eager packet's source, ``src_node`` and ``src_core`` the
receiving core, ``channel``, ``seq`` and ``len_m1`` are copied, ``pkt_index`` and ``pkt_bytes``
are zero, and the flit travels on the eager packet's VC.

.. list-table:: Receiver's answer to an eager packet
   :header-rows: 1

   * - outcome
     - answer flit
     - at the receiver
   * - granted
     - grant (kind 2), ``status`` 0
     - entry opened, ``len_m1`` + 1 bytes reserved at ``base + wp``, payload written there,
       receive notification after the last write beat
   * - message table full
     - refuse (kind 3), ``status`` 0
     - payload discarded, channel table not read, counted in ``EAGER_COUNT``
   * - channel disabled
     - reject (kind 4), ``status`` 1
     - payload discarded, receive notification with status 1
   * - over the channel's limit
     - reject (kind 4), ``status`` 2
     - payload discarded, receive notification with status 2
   * - open entry with the same (source, ``seq``)
     - refuse (kind 3), ``status`` 0
     - payload discarded, counted in ``ERR_COUNT``; a sender that keeps the protocol never
       causes it
   * - no room in the reply queue
     - none
     - packet dropped whole (no entry, no reservation, no notification), counted in
       ``ERR_COUNT`` and ``EAGER_COUNT``

Descriptor and completion formats
---------------------------------

Send descriptor (``dsc_post_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - ``addr``
     - core address bits 27:4 of the message (16-byte aligned)
   * - 37:24
     - ``len_m1``
     - message length in bytes minus one
   * - 43:38
     - ``tag``
     - the core's tag for this send, 0 to 63
   * - 44
     - ``vc``
     - virtual channel for all of the message's packets
   * - 52:45
     - ``channel``
     - destination receive channel
   * - 58:53
     - ``dst_node``
     - destination cluster
   * - 61:59
     - ``dst_core``
     - destination core
   * - 63:62
     - reserved
     - must be zero; a descriptor with either bit set completes with status 5 and sends nothing

Completion (``dsc_cpl_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - send completion
     - receive notification
   * - 63
     - 0
     - 1
   * - 62:60
     - status
     - status
   * - 59:49
     - zero
     - zero
   * - 48:35
     - zero
     - ``len_m1`` of the message
   * - 34:17
     - zero
     - offset of the message from the channel's base
   * - 16:11
     - zero
     - ``src_node``
   * - 10:8
     - zero
     - ``src_core``
   * - 7:0
     - bits 5:0 hold the ``tag``
     - ``channel``

.. list-table:: Completion status
   :header-rows: 1

   * - code
     - name
     - send completion
     - receive notification
   * - 0
     - ok
     - all packets injected after a grant, or the eager packet granted
     - all bytes written to core memory
   * - 1
     - disabled
     - receiver's channel is disabled; nothing sent after the request, or the eager packet
       was discarded
     - a request or eager packet for a disabled channel was rejected (offset is the channel's
       ``wp`` at the time, length as requested)
   * - 2
     - over limit
     - message does not fit the receiver's channel; nothing sent after the request, or the
       eager packet was discarded
     - a request or eager packet that would pass the channel's limit was rejected
   * - 3
     - timeout
     - not used
     - the message's entry timed out with packets missing
   * - 4
     - packet error
     - not used
     - a packet of the message was cut by a reset or arrived with ``err``; the entry was
       closed when its count reached zero
   * - 5
     - bad descriptor
     - reserved descriptor bits set; nothing sent
     - not used

Channel table entry (one 64-bit word per channel, in the channel table SRAM):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 27:0
     - ``base``
     - byte address of the channel's buffer in core memory (any alignment)
   * - 45:28
     - ``size``
     - buffer size in bytes
   * - 63:46
     - ``wp``
     - write offset: bytes already reserved from ``base``

Each channel also has an ``enable`` bit held in flops, cleared by the mesh reset.

Message protocol
----------------

A message of more than 64 bytes is sent in two steps, so that a receiver never has to keep a
packet it has no room for. A message of at most 64 bytes is sent without a request, and the
receiver admits it on arrival (see `Eager messages`_).

1. **Admission.** The sender gives the message the slice's next sequence number and sends a
   request with the message's channel, length and ``seq``. The receiver answers with one of:

   * grant: it has opened a message table entry, reserved ``len_m1+1`` bytes of the channel
     at ``base + wp`` and advanced ``wp``;
   * refuse: its message table is full; the sender waits ``RETRY_DELAY`` cycles and asks
     again with the same ``seq``;
   * reject: the channel is disabled (status 1) or the message does not fit (status 2). The
     receiver posts a receive notification with that status, and the sender posts a send
     completion with it.

   A request is answered in this order: an open entry for its (source, ``seq``) gives a
   grant without a new reservation; a full message table gives a refuse, without reading the
   channel table; a disabled channel gives a reject with status 1; a message over the limit
   gives a reject with status 2; otherwise it is granted. A receiver whose reply queue is full
   drops the request, and the sender asks again after ``REQ_TIMEOUT`` cycles without an
   answer. ``REQ_TIMEOUT`` must exceed the longest time from a request or eager packet
   entering the inject FIFO to its answer reaching the send engine, so that a message is asked
   for again only when its request or eager packet was dropped. The specification's Request
   timeout section gives the bound. A message waits on its number from its first request or
   eager packet until a grant or a reject, so an answer that comes while it waits out
   ``RETRY_DELAY``, or before its repeated request has left, is taken. A sender discards an
   answer for a sequence number that it is not waiting on.
2. **Data.** After the grant, the sender sends the message's packets in index order, on the
   message's VC. The receiver finds the entry by (source, ``seq``), writes the packet's
   ``pkt_bytes`` bytes to ``entry base + 64 x pkt_index`` with strobes on those bytes only, and decrements the entry's count of missing
   packets when the packet's last write beat has been accepted at the core memory port.
   When the count reaches zero it posts the receive notification and frees the entry.

A request or eager packet travels on the message's VC, and its answer on the same VC. A slice
keeps at most 4 messages between descriptor and answer, requests and eager packets together. A
granted message holds an entry at its receiver and must be able to free it whatever the
sender's earlier messages wait for. The sender reads messages from core memory in descriptor
order ahead of their answers, and a staged data packet leaves only on its message's grant.
When the staged packet next in line waits for an answer while a granted message has data to
send, the waiting message's data is discarded and read again after its grant. A refused
message's data is discarded at once. An unanswered message keeps its data for 63 cycles,
and once that wait has run, every unanswered message met before the granted one's data is
discarded at once. A granted message therefore waits behind refused or unanswered ones for at
most 63 cycles, the discards (each after that message's first packet is read), and its own
read. A message is discarded this way at most once. Messages read again after their grants
are read oldest first, when the reader is between messages and the discarded data has
drained. An eager packet needs no answer of its own to leave, but it leaves in staging order,
after any earlier message's staged data. An eager message that is asked for again is read
again after its request's grant, as any message read again. The
request timer counts from when the request, or the eager packet's head flit, enters the inject
FIFO and stops at any answer. A request is sent again no sooner than ``REQ_TIMEOUT`` cycles
after the request or eager head entered the inject FIFO, or ``RETRY_DELAY`` cycles after the
refuse, and as soon after as the inject FIFO allows. Send completions are posted in descriptor
order.

The sender posts its send completion (status 0) when the last packet's tail has entered its
inject FIFO and every earlier descriptor has completed, or for a message sent eagerly as the table of `Eager messages`_ gives. Every
posted descriptor with a good format ends in exactly one send completion, unless a mesh reset
drops it first. A core must leave a message's bytes unchanged in core memory until it has
popped the message's send completion.

A control packet waits at most 4 cycles for the channel table, and never for a message
table entry, a slot, the reply queue or core memory, so requests and replies can share a VC
with data without deadlock. A data packet waits only for a free reassembly slot. An eager
packet waits for a free slot and for a place in the receive engine's request queue, which the
channel pipeline frees within 8 cycles. Slots are freed by writes to core memory and by the
admission results of eager packets, and neither waits for the inject side.

Eager messages
~~~~~~~~~~~~~~

A descriptor whose ``len_m1`` is at most 63 is sent as one eager packet (see `Eager header`_)
without a request, once its data has been read and it reaches the front of the staging buffer.
There is no register to turn this off. The receiver admits the packet at its head with the
checks and order of a request, and keeps the payload only when it grants. The grant is the
message's acknowledgement, so the send completion waits for it. A message is sent eagerly at
most once, and every later attempt is an ordinary request followed, after its grant, by a data
packet (kind 0, ``pkt_index`` 0).

.. list-table:: Eager message at the descriptor and completion ports
   :header-rows: 1

   * - event at the sender
     - what follows
     - send completion status
   * - grant for the eager packet
     - send completion posted once the grant has reached the send engine and the eager
       packet's tail has entered the inject FIFO, after the completions of every earlier
       descriptor
     - 0
   * - reject for the eager packet
     - send completion posted
     - the reject's status, 1 or 2
   * - refuse for the eager packet
     - a request with the same ``seq``, ``RETRY_DELAY`` cycles after the refuse
     - none yet
   * - no answer ``REQ_TIMEOUT`` cycles after the eager head entered the inject FIFO
     - a request with the same ``seq``
     - none yet
   * - grant for the eager packet after that, before the request has left
     - the request is withdrawn and nothing is sent again; send completion as for a grant of
       the eager packet
     - 0
   * - grant for that request
     - the message is read from core memory again and sent as one data packet; send
       completion once its tail has entered the inject FIFO
     - 0
   * - reject for that request
     - send completion posted
     - the reject's status, 1 or 2
   * - refuse or no answer for that request
     - asked again as for any request
     - none yet
   * - mesh reset of the sending cluster before the completion
     - message dropped, its answer discarded when it comes
     - no completion

The receive notification of a granted eager message is posted after its last write beat, as
for any message. A reject posts a notification with the reject's status, and a refuse or a
drop posts none.

Sequence numbers
~~~~~~~~~~~~~~~~

Each slice numbers its messages with a 16-bit counter in posting order and starts at most
one message every 5 cycles, so a number is used for at least 5 cycles even when its
message is rejected. The first message posted after both resets gets 0. A descriptor
that completes with status 5 takes no number and starts no gap, though it may wait for the
rest of a running gap. A mesh reset alone does not clear the
counter, so a number is not reused after a mesh reset while packets of the old message may still
be in the mesh or in a receiver's table. The counter is cleared only when both resets are
asserted together, which the chip does at power-up. A number comes round again after 65,536
messages, at least 327,680 cycles (291 us). The receiver's entry timeout (``MSG_TIMEOUT``, at
most 262,080 cycles) closes any entry before its number can come round, and the mesh must
deliver every packet within the remaining 65,600 cycles.

Receive side rules
~~~~~~~~~~~~~~~~~~

Each slice has a message table of 16 entries, 32 reassembly slots of 64 bytes shared by both
VCs, and a reply queue of 7 flits. A request or eager head holds a place in the reply queue
from its entry into the channel pipeline until its answer enters the queue, and the queue counts
as full when its answers and these reservations take all 7 places.

* ``MSG_TIMEOUT`` = 0 is for tests only. With it, an entry whose sender was reset after the
  grant stays open until the receiving cluster's mesh reset, and enough of them fill the
  table so that every later request is refused.
* A data packet with no open entry for its (source, ``seq``) is discarded and counted in
  ``ERR_COUNT``.
* A data packet whose tail has ``err`` set, or that a new head cuts short, is discarded. If
  it matched an entry, it counts as arrived and sets the entry's error flag, and the
  notification then has status 4.
* An entry that has waited ``MSG_TIMEOUT`` x 64 cycles since it was opened, with no packet of
  it in the receive pipeline, is closed with status 3 and freed. It is closed between
  ``MSG_TIMEOUT`` x 64 + 1 and (``MSG_TIMEOUT`` + 1) x 64 + 4 cycles after it opened, and its
  later packets are discarded and counted. A change of ``MSG_TIMEOUT`` applies to open entries
  within 64 cycles.
* A packet counts as in the pipeline from the lookup of its head in the slice until its last
  write beat or its discard, a wait at the write port included. One still in the eject staging
  buffer or a slice eject FIFO does not. ``MSG_TIMEOUT`` x 64 must therefore exceed the longest
  time from the grant to the lookup of the message's last packet, its waits for reassembly
  slots included.
* A data packet whose ``pkt_index`` is past the message, or whose ``pkt_bytes`` is 0 or over
  64, is discarded and counted, and leaves its entry as it was. A sender never sends a
  packet index of a message twice.
* A granted eager packet opens its entry with its own packet already counted as in the
  receive pipeline, so the entry timeout cannot close it before the packet is written or
  discarded.
* An eager packet whose tail has ``err`` set, or that a new head cuts short, is still
  admitted, because its head has gone to the channel pipeline. If it is granted, the entry
  closes with status 4 and nothing is written; otherwise the slot is freed. The damage adds one
  to ``ERR_COUNT``, whatever the admission result. A drop on a full reply queue, or a refuse
  because its key has an open entry, adds one more, so such a packet raises ``ERR_COUNT`` by 2.
* The receive notification of a message is posted only after every byte of the message has
  been accepted at the core memory write port, so a core that pops the notification and then
  reads its buffer sees the data.
* The completion queue holds 64 entries. A notification that finds it full is dropped and sets ``STATUS.overflow``.
  A send completion waits for space instead.

Interrupt
~~~~~~~~~

``irq`` is high while ``IRQ_COUNT`` is not zero and the completion queue holds at least
``IRQ_COUNT`` entries, or while the coalescing timer has expired. The timer runs while the
queue is not empty. It starts when the queue becomes non-empty, restarts at every pop that
leaves the queue non-empty, and expires after ``IRQ_TIMER`` cycles (``IRQ_TIMER`` = 0 turns
it off). It stops when the queue becomes empty. The count and the timer see a pop one
cycle after it, so ``irq`` falls at the earliest two cycles after the pop that ends its
condition. A completion that enters the empty queue is counted two cycles before it reaches
``dsc_cpl_valid``, so with ``IRQ_COUNT`` at 1 ``irq`` rises two cycles ahead of
``dsc_cpl_valid``.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1

   * - where requests meet
     - outcome
   * - two packets of one message in the mesh
     - order is free; each is written at its own offset
   * - packets of different messages on one channel
     - order is free; each message has its own reserved space
   * - two requests for one channel in consecutive cycles
     - served in arrival order; the second sees the first's ``wp`` (bypass)
   * - a register command and a request on one channel
     - served in the order in which they enter the receive pipeline; a register write
       applies to every request that enters after it
   * - an eager packet and a request or eager packet of another message, same channel
     - both go through the channel pipeline in the order in which their heads leave the
       slice's eject FIFOs, with the same holds and bypass as two requests; the second sees
       the first's ``wp``, and each granted message has its own range
   * - an eager packet and a register command on its channel
     - as a request and a register command
   * - an eager packet arriving while the message table is full
     - refused without reading the channel table, payload discarded; the sender asks again
       with a request ``RETRY_DELAY`` cycles after the refuse
   * - an eager packet arriving while every reassembly slot is held
     - waits at the front of its eject FIFO, as a data head does, until a core write or
       another eager packet's admission result frees a slot; the VC waits behind it
   * - an eager packet whose answer finds the reply queue full
     - dropped whole when it reaches the front of the request queue; the sender asks again
       with a request ``REQ_TIMEOUT`` cycles after the eager head entered its inject FIFO
   * - an eager packet and the mesh reset of its sending cluster
     - the sender drops the message without a completion and discards its answer. A packet
       cut by the reset ends with an ``err`` tail: granted, its entry closes with status 4,
       otherwise its slot is freed. A packet that left whole is admitted as usual, so the
       receiver may write and notify a message whose sender posted no completion
   * - an eager packet and the mesh reset of its receiving cluster
     - the entry, slot, payload and any answer still in the reply queue or the router are
       lost. The sender asks again after ``REQ_TIMEOUT``; while the channel stays disabled
       the request is rejected with status 1, and if the channel is enabled first the
       message is granted and written a second time
   * - an eager packet and an entry timeout
     - an eager packet is answered or dropped before its sender can ask again
       (``REQ_TIMEOUT`` rule), so it never meets the entry of its own retry, open or timed
       out; its own entry cannot time out, and an entry that another message frees by a
       timeout is free for the next admission decision
   * - a notification and a send completion in one cycle
     - the notification is written first
   * - a pop and a push of the completion queue in one cycle
     - both take effect
   * - packets of all eight slices on one inject VC
     - round-robin by packet among slices whose FIFO front is a head flit; VCs alternate by
       flit among those that hold a router credit
   * - a reject packet and the reject notification at the receiver
     - order is free
   * - packets of one slice's messages
     - packets leave in the order in which they were read, and a packet of a message of more
       than 64 bytes only after its grant. A discarded message is read again after its grant,
       so its order against the slice's other messages is free. A packet waiting
       for credits of its VC holds back later packets of both VCs, and the reply queue is
       shared by both VCs likewise
   * - a write port held not ready
     - its slice keeps taking packets into free reassembly slots; once the slots are full it
       stops taking eject flits, and the top stops steering to it once its credits run out.
       Other slices' packets on that VC then wait behind it in the staging buffer

Slice spine ports
-----------------

The slice (``ni_slice``) has the core ports above, except that its ``mrd_req_addr`` and
``mwr_addr`` carry bits 27:4 only, since the top drives bits 3:0 low. It has these ports towards
the top. Every output comes from a register and every input goes to a register, except
``inj_pop`` and ``inj_pop_vc``, which select the flit loaded into the ``inj_flit`` register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - mesh clock; synchronous reset from a top register, active low
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - scan
   * - ``seq_clear``
     - in
     - 1
     - clears the sequence counter; high only while both resets are asserted
   * - ``node_id``, ``core_id``
     - in
     - 6, 3
     - this cluster's node number and this slice's core number, static in operation
   * - ``inj_push``
     - out
     - 2
     - pulse per flit written into the slice's inject FIFO of VC 0 / VC 1
   * - ``inj_push_tail``
     - out
     - 2
     - bit v is high only together with bit v of ``inj_push``, when that flit is a tail
   * - ``inj_pop``, ``inj_pop_vc``
     - in
     - 1, 1
     - pop the head flit of that VC's inject FIFO into ``inj_flit`` at the next edge
   * - ``inj_flit``
     - out
     - 144
     - the popped flit, the cycle after ``inj_pop``; all zero in every other cycle
   * - ``ej_valid``, ``ej_vc``
     - in
     - 1, 1
     - write ``ej_flit`` into that VC's eject FIFO
   * - ``ej_flit``
     - in
     - 144
     - eject flit, shared by the four slices of a column
   * - ``ej_credit``
     - out
     - 2
     - pulse per flit that leaves the slice's eject FIFO of VC 0 / VC 1
   * - ``reg_req_valid``
     - in
     - 1
     - register access for this slice, one cycle
   * - ``reg_req_write``, ``reg_req_addr``, ``reg_req_wdata``
     - in
     - 1, 8, 32
     - access kind, word address, write data
   * - ``reg_rsp_valid``
     - out
     - 1
     - one-cycle pulse when the access has finished
   * - ``reg_rsp_rdata``
     - out
     - 32
     - read data with ``reg_rsp_valid``, zero otherwise

* The top mirrors each inject FIFO's occupancy from ``inj_push`` and its own pops, and pops
  only flits that the mirror shows. It starts a packet when the mirror holds the packet's
  head flit, and then pops that packet's flits, as the mirror shows them, before it pops
  another packet of that VC from any slice. The slice pushes a packet only once it is whole
  in its staging buffer, one flit per cycle while its FIFO has room, so a started packet
  seldom waits on its slice. It pushes a packet's head once the FIFO has one place, and from
  then until the tail it pushes nothing into either FIFO but that packet's flits.
* A packet at the front of a slice's inject FIFO starts after at most one packet from each
  other slice on its VC. The specification's Request timeout section derives from this how long
  a request or an answer can wait in the block.
* The top's eject credit counter for each slice and VC starts at ``FLIT_DEPTH`` when reset
  ends, and the top writes a flit only while it holds a credit.
* The top has at most one register access open at a time, and waits for ``reg_rsp_valid``.
* ``FLIT_DEPTH`` is the per-VC depth of each slice FIFO (5 to 8, set in the shared package).
  The loop from a top eject credit counter through the slice's eject FIFO and back is at most
  5 cycles, and so is the loop from a top pop through the slice's inject FIFO and
  ``inj_push`` back to the mirror, so one slice can move one flit per cycle on one VC at
  every depth from 5.

Register ring
-------------

Ring word format
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 55:50
     - ``hop``
     - hops left to the target node
   * - 49
     - ``resp``
     - 1 in a response
   * - 48
     - ``write``
     - 1 for a write
   * - 47:46
     - ``status``
     - response status: 0 ok, 1 decode error, 2 reset abort, 3 busy
   * - 45:42
     - ``target``
     - 0 to 7 slice, 8 the top's registers; others give a decode error
   * - 41:40
     - reserved
     - zero
   * - 39:32
     - ``reg``
     - register word address
   * - 31:0
     - ``data``
     - write data, or read data in a response

A request with ``hop`` not zero is forwarded with ``hop`` decremented. A response is
forwarded unchanged. A request with ``hop`` zero is taken by this node. The node then sends
its response, with ``resp`` set, ``hop`` zero and the other request fields unchanged, in the
first cycle in which it forwards nothing. Each word is forwarded one ``ring_clk`` cycle after
it is captured. A request that reaches a node with a transfer already open is answered at
once with status 3. A transfer whose register access has not finished when the mesh reset
takes effect, or that is taken while the mesh domain is in reset, ends with status 2, and the
access is not done afterwards. The response's ``data`` holds the read data of a read that ends
with status 0, and the request's ``data`` otherwise.

Slice registers (``target`` 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``IRQ_COUNT``
     - RW
     - 1
     - 6:0 completions that raise ``irq``; 0 turns the count trigger off, and values above 64
       never trigger
   * - 0x01
     - ``IRQ_TIMER``
     - RW
     - 0
     - 15:0 coalescing timer in cycles; 0 turns it off
   * - 0x02
     - ``MSG_TIMEOUT``
     - RW
     - 1024
     - 11:0 entry timeout in units of 64 cycles; 0 turns it off
   * - 0x03
     - ``REQ_TIMEOUT``
     - RW
     - 512
     - 11:0 cycles without an answer before a request is sent again, or before an eager
       message is asked for by a request; must exceed the round trip bound of the
       specification's Request timeout section, which the reset value does not cover
   * - 0x04
     - ``RETRY_DELAY``
     - RW
     - 16
     - 11:0 cycles after a refuse before a request is sent again
   * - 0x05
     - ``STATUS``
     - RW1C
     - 0
     - 0 ``overflow``: a notification was dropped
   * - 0x06
     - ``ERR_COUNT``
     - RO, cleared by any write
     - 0
     - 15:0 discarded packets and headers, saturating: headers of an unknown kind, data heads
       that also carry ``tail``, malformed eager packets, discarded data and eager packets,
       eager packets that found an open entry of their own key, and requests and eager
       packets dropped on a full reply queue. Flits dropped while waiting for a head are not
       counted here
   * - 0x07
     - ``PKT_COUNT``
     - RO
     - 0
     - 15:0 data and eager packets whose tail entered the inject FIFO, 31:16 head flits taken
       from the eject FIFOs (any kind), both wrapping
   * - 0x08
     - ``CHAN_INDEX``
     - RW
     - 0
     - 7:0 channel for ``CHAN_CMD``
   * - 0x09
     - ``CHAN_BASE``
     - RW
     - 0
     - 27:0
   * - 0x0A
     - ``CHAN_SIZE``
     - RW
     - 0
     - 17:0
   * - 0x0B
     - ``CHAN_WP``
     - RW
     - 0
     - 17:0
   * - 0x0C
     - ``CHAN_CMD``
     - WO (reads give ``enable`` of the last read in bit 0)
     - 0
     - 1:0 command (below)
   * - 0x0D
     - ``EAGER_COUNT``
     - RO, cleared by any write
     - 0
     - 15:0 eager packets dropped whole on a full reply queue, 31:16 eager packets refused on a
       full message table, both saturating

``CHAN_CMD`` commands enter the receive pipeline as one atomic read-modify-write of the
channel's entry, held behind any request of the same channel that is between its read and
its write-back. The ring response to the write is sent when the command has finished. In
that pipeline nothing enters the read stage while the operation ahead of it will write
back, and every operation except a read writes back, a disable included. A request takes
the write-back bypass from a request, write, set size or disable on the same channel. A
waiting command enters ahead of waiting requests as soon as no operation on its channel is
between its read and its write-back and no other write-back is due, so it waits at most 4
cycles.

.. list-table::
   :header-rows: 1

   * - code
     - command
     - effect
   * - 0
     - read
     - copies the entry to ``CHAN_BASE``, ``CHAN_SIZE``, ``CHAN_WP`` and the enable bit to
       ``CHAN_CMD`` bit 0
   * - 1
     - write
     - writes ``CHAN_BASE``, ``CHAN_SIZE``, ``CHAN_WP`` to the entry and enables the channel
   * - 2
     - set size
     - writes ``CHAN_SIZE`` and keeps ``base``, ``wp`` and the enable bit
   * - 3
     - disable
     - clears the enable bit; an open message keeps its entry and completes

Other addresses read zero and ignore writes.

Top registers (``target`` 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``NODE_ID``
     - RW
     - 0
     - 5:0 this cluster's node number, sent as ``src_node``
   * - 0x01
     - ``EJ_DROP_COUNT``
     - RO, cleared by any write
     - 0
     - 15:0 eject flits discarded while waiting for a head, saturating
   * - 0x02
     - ``INJ_FLIT_COUNT``
     - RO
     - 0
     - 31:0 flits injected, wrapping

Other top addresses read zero and ignore writes. An event in the same cycle as a clearing
write is still counted, in the top's counters and the slices'.

Eject flits whose head names another ``dst_node`` are delivered by ``dst_core`` all the
same; the router is trusted to route.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``ring_clk`` cycles (28.4 ns at the mission clocks)
     - every mesh-domain flop except the held ring crossing data and the sequence counters:
       FIFOs, tables, tags, posted sends (dropped without completions), the completion queue,
       channel enables and all registers. SRAM contents survive.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 8 ``clk`` cycles (20 ns)
     - the ring node and the ring side of the crossing. Mesh traffic goes on; a register access
       open in the mesh domain finishes and its response is discarded.
   * - both together
     - the longer of the two
     - everything above and the sequence counters

Each reset is asserted asynchronously at its pin and takes effect inside through a
two-stage synchronizer, so outputs are held low from at most 5 ``clk`` cycles after
``rst_n`` falls (4 at the router port) and 4 ``ring_clk`` cycles after ``ring_rst_n`` falls,
until the domain's internal reset ends (at most five ``clk`` cycles
after ``rst_n`` rises: one for the asynchronous release, two synchronizer stages, the top's
reset register and the slice's; 3 ``ring_clk`` cycles for the ring node). During that time
every valid and ready output that the domain drives is low and no input transfer is
accepted.

* After its internal reset ends, the block waits ``CREDIT_START_DELAY`` = 32 cycles and then
  returns ``EJ_DEPTH`` credits per VC on ``rt_ej_credit``, one pulse per cycle. The router
  must do the same on ``rt_inj_credit`` with its depth. The first ``rt_ej_credit`` pulse is
  at the pins about 36 cycles after ``rst_n`` rises. Both ends must leave reset within 16
  cycles of each other, so no pulse is sent while the other end is still in reset.
* The router must end a packet that a mesh reset cuts short with a tail flit that has
  ``err`` set. After its own reset the block discards eject flits on each VC until a flit
  with ``head`` on that VC, and returns their credits.
* A core memory or descriptor port takes the same ``rst_n`` as the block, so nothing is in
  flight on it when the reset ends.
