Protocol models
===============

Two Murphi models check the message protocol and the receive pipeline's channel table
before their RTL is written. ``model/message.m`` follows whole messages through the router
link, the top's eject steering, a slice's eject FIFO and its reassembly. ``model/rx_pipeline.m``
follows the channel table's read-modify-write pipeline one clock cycle at a time. Both are
checked by rumur (Debian package ``rumur``, version 2025.02.02) with ``make model``, which
is not part of CI. Each model is checked at the smallest size at which the requests that
matter collide.

Message model
-------------

Two senders in other clusters send to one receive channel of slice 0 in the receiving
block. Sender 0 posts message 0 and then message 1 with the same core tag, the second as
soon as the first has its send completion. Sender 1 posts message 2. A data packet is a head
flit and a tail flit. The tail stands for the four payload flits and carries the identity
of its payload, so that the model can check where the bytes land. Buffer space is counted
in 64-byte packets.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - senders, messages
     - 2, 3 (one tag reused)
     - 512 sources, 64 tags each
   * - packets per message
     - 2
     - 1 to 256
   * - message table entries, reassembly slots
     - 2, 2
     - 16, 32
   * - channel buffer
     - 5 packets
     - up to 256 KB
   * - VCs
     - 1
     - 2
   * - ``EJ_DEPTH``, ``FLIT_DEPTH``, router input buffer
     - 2 and a head slot, 2, 1 flits
     - 8 and a head register, 5 to 8, 12 flits
   * - reply queue
     - 1
     - 7
   * - packets in the mesh
     - 4 towards the receiver, 2 answers back
     - any

The model contains:

* the senders: request, refuse and retry after ``RETRY_DELAY``, a new request after
  ``REQ_TIMEOUT`` without an answer, grant, reject, and data packets in index order;
* the mesh as an unordered set of packets, so that packets of one message and of
  different messages arrive in every order;
* the router's eject port with its credit counter, sending a packet's flits in order and
  not interleaving packets on the VC, and its inject port buffer for answers;
* the top's eject staging FIFO and its head slot, steering from the head slot with the
  slice's eject credit counter, and the slice eject FIFO. A flit enters the head slot from
  the FIFO in the step that steers the previous one, or straight from the link when the FIFO
  is empty and the head slot is free, and the router's credit goes back at that moment;
* the receive engine: framing (discard until a head after a reset, err tails), admission
  with the message table, the channel's ``enable``, ``wp`` and limit, the reply queue,
  slots, the drain to core memory, the count of missing packets, notifications and the
  entry timeout;
* credit start-up after power-up, with the router and the block leaving reset in either
  order;
* a mesh reset of the sending cluster, which drops sender 0's open message and keeps its
  sequence counter, and whose router ends a half-injected packet with an err tail;
* a mesh reset of the receiving cluster (block and router link together), which loses the
  table, slots, FIFOs, reply queue and enable, after which the router sends the rest of a
  packet it had started and the block discards it.

Every run is checked three times over, with no reset, with a sender reset, and with both
resets (chosen in the start state), so that a reset cannot stand in for progress where it
is not part of the run. Each reset happens at most once. After a receiver reset the channel
stays disabled, so every later request is rejected with status 1.

Checks:

* ownership: no two open entries have the same (source, ``seq``), a request that finds an
  open entry belongs to that entry's message, and a slot belongs to an open entry;
* data: every packet is written at its own message's reservation plus 64 times its
  index, into its own message's space, and never over earlier data;
* order: a notification with status 0 finds every packet of the message in memory, and a
  message is notified at most once between receiver resets;
* unexpected packets and answers: a payload flit without a head (other than after a
  reset), a head that cuts a packet short, a data packet of a live message that finds no
  entry, and an answer that its sender is not waiting for are all errors;
* credits: the router's eject credits plus the staging FIFO's occupancy, without the head
  slot, equal the credits returned, and the same for the inject side and for the slice's
  eject credits. The staging FIFO never holds more than ``EJ_DEPTH`` flits, which is the
  check that fails if the head slot is counted among the start-up credits;
* deadlock: a state with nothing left to do and traffic still in the system is an error
  (rumur's ``stuck`` detection, with one idle rule allowed only when everything is done);
* liveness: from every state, a state is reachable in which every message is finished or
  dropped, the mesh, router, FIFOs and reply queue are empty and no entry or slot is held.

The entry timeout is nondeterministic. In the run named ``message`` it may fire whenever no
packet of the entry is in the receive pipeline, as the specification allows for any
``MSG_TIMEOUT``. In the run named ``message_late_timeout`` it fires only when no packet of
the message is left in the network and its sender is done, that is with ``MSG_TIMEOUT``
longer than any packet takes. The liveness proof runs in the second one only, because
rumur's proof on the first one's state space takes longer than the time limit. There,
every granted message that its sender did not drop closes through its packets, not a
timeout, and every VC drains.

Cover points show that the collisions happen: a request dropped on a full reply queue, a
refuse on a full table, rejects for a disabled channel and over the limit, message 1
requested while message 0's entry is still open, a data head waiting for a slot, the second
packet of a message written before the first, a full staging FIFO behind a head flit whose
slice has no credit (``EJ_DEPTH`` + 1 flits of the VC in the top), an err tail counted for
its entry, packets discarded after a timeout and after a receiver reset, a stray flit after
a reset, a receiver reset in the middle of a packet, and both orders of reset release. A
cover point that is never reached fails the run.

Not modelled:

* the second VC. The VCs share only the slots and the reply queue. A slot is taken when a
  head leaves the FIFO and its tail follows on the same VC, and a full reply queue drops
  the request, so neither makes one VC wait for the other;
* the other seven slices. A flit for another slice in the head slot waits only for that
  slice's credits, which its own drain returns, as for slice 0 here;
* the timing of the router's eject credit. The model returns it in the same step as the
  flit enters the head slot, so it checks where the credit is returned but not how fast.
  A credit returned only when the flit leaves the head slot is safe and is caught only by
  the credit check (variant ``message_credit_on_steering``). The rate it costs, 8/9 of a
  flit per cycle with a router share of 5 cycles, is measured by the ``+test=single_slice``
  bench run, not here. The owed counter, ``CREDIT_START_DELAY`` and the top's drop of flits
  before the first head (which returns their credits without the head slot) are not
  modelled either, and dropped flits pass through the head slot to the slice, which
  discards them;
* the sending block's own inject path and credits (the senders' packets enter the mesh
  directly), and the mesh's internal buffering;
* sequence-number wrap, which the specification excludes by timing;
* channel commands, which the pipeline model covers, and the re-enable of a channel after
  a receiver reset.

Receive pipeline model
----------------------

The model has two channels in the channel table (``size`` and ``wp``, 0 to 2, and the
``enable`` flops), the request header input from the eject FIFO and the ``CHAN_CMD``
input from the register block, and three stages:

* READ presents the channel index to the single-port table and reads the ``enable`` flop;
* MODIFY takes the table's output, or for a header the write-back bypass from WRITE when
  WRITE holds an operation on the same channel that changes the entry, and computes the
  new entry;
* WRITE writes the table and the ``enable`` flop.

A request reserves one unit, a write command empties the channel (``wp`` = 0) with size 1
or 2, and a set-size command sets size 1 or 2. The inputs are free to arrive in any cycle.

The stalls are the ones that the specification states and the ones that the single-port
table forces:

* nothing enters READ while the operation in MODIFY will write, because the table cannot
  read in WRITE's cycle. Every operation but a ``CHAN_CMD`` read writes back;
* a command does not enter READ while a header of its channel is in READ or MODIFY;
* a command and a request that both wait take turns, and a command enters only after the
  previous one has finished (one ring access at a time).

The model keeps a serial reference of every channel, updated in the order in which
operations enter READ, which is also the order in which they pass MODIFY. Checks:

* every operation sees, in MODIFY, exactly the entry that the serial order gives it, so a
  command applies to every header that enters after it, and a set-size between a header's
  read and its write-back is not undone;
* ``wp`` never goes backwards in the table except by a write command;
* two granted requests on one channel reserve disjoint ranges;
* the table and flops match the serial reference whenever the pipeline is empty;
* no read and write of the table happen in one cycle;
* a request and a command each wait at most 4 cycles to enter READ. With a limit of 3 the
  model fails, so 4 is the bound.

Cover points show a header taking the bypass from a header, a set-size and a disable, a
command held behind a header, a request held by the write cycle, and a request entering
while a command of its channel waits.

Not modelled: request lengths above one unit, channel base addresses, data headers
(which take their base from the message table and never touch the channel table), the
message table's full check (decided at decode, before READ), and resets.

Runs
----

The figures are from one run of ``make model`` on the development machine (rumur
2025.02.02, gcc 12.4 with ``-O2 -mcx16``, two threads, ``--pack-state off``). Each run must
finish within 300 s, or ``make model`` fails.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - ``message``
     - 18,413,099
     - 189 s
     - no error, every cover point reached
   * - ``message_late_timeout``
     - 4,378,029
     - 141 s
     - no error, liveness proved
   * - ``rx_pipeline``
     - 355,024
     - 22 s
     - no error, every cover point reached

Broken variants
---------------

``make model-broken`` applies each script ``tests/cases/model_*.sed`` to its model and
expects the check named below to fail. A script that changes nothing fails the target.
These runs use one thread, so the search is breadth-first and the shortest trace is the
one reported.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - check that fails
   * - ``message_tag_key``
     - the receiver identifies a message by the core's tag
     - two messages share one entry
   * - ``message_seq_cleared``
     - a sender reset clears the sequence counter
     - two messages share one entry
   * - ``message_count_on_arrival``
     - a packet counts as arrived when its tail reaches the slot
     - notification before the data was written
   * - ``message_early_credit``
     - the block returns start-up credits while the router is still in reset
     - eject credits are conserved
   * - ``message_early_retry``
     - ``REQ_TIMEOUT`` may expire while the answer is on its way
     - second notification for one message
   * - ``message_no_timeout``
     - ``MSG_TIMEOUT`` = 0, late-timeout run
     - deadlock
   * - ``message_credit_on_steering``
     - the router's eject credit is returned when a flit leaves the head slot
     - eject credits are conserved
   * - ``rx_no_bypass``
     - no write-back bypass
     - operation saw a stale channel entry
   * - ``rx_no_header_bypass``
     - bypass from commands only
     - two requests reserved one range
   * - ``rx_header_bypass_only``
     - bypass from headers only
     - operation saw a stale channel entry
   * - ``rx_disable_skips_write_cycle``
     - a disable does not take the write cycle
     - operation saw a stale channel entry
   * - ``rx_no_hold``
     - a command is not held behind a header of its channel
     - operation saw a stale channel entry
   * - ``rx_request_first``
     - a waiting request always enters before a waiting command
     - register command waits too long

Counterexamples
---------------

Each trace below becomes a bench test, described in its last line.

1. Tag identity (``message_tag_key``). Sender 0's message 0 is granted, and both its
   packets enter the mesh, so its send completes. The core reuses the tag for message 1,
   whose request reaches the receiver while message 0's entry is open. It finds that entry
   and is granted again, and its packets would be written into message 0's space.
   Test: post two messages with one tag from one core, the second right after the first's
   send completion, with the first's packets held in the router model; check both
   notifications and each message's bytes at its own offset.
2. Cleared sequence counter (``message_seq_cleared``). Sender 0 requests message 0, and its
   cluster resets before the answer. Message 1 takes the same sequence number. Message 0's
   stale request is granted and opens an entry, and message 1's request finds it.
   Test: reset a sending cluster alone while its request is in flight, post a new message
   from the same core at once, and check that the new request carries a new ``seq`` and
   that the stale grant is discarded by the sender.
3. Count on arrival (``message_count_on_arrival``). Both packets of a message reach their
   slots before the first has drained. The count reaches zero and the notification is
   posted with no byte written. Test: hold ``mwr_ready`` low while the last packet of a
   message arrives, and check that the notification comes after the last write beat.
4. Early start-up credit (``message_early_credit``). The block leaves reset first, returns
   a credit pulse, and the router leaves reset afterwards having lost it. Test: release the
   router's link reset 16 cycles after the block's and check that the router model counts
   ``EJ_DEPTH`` credits on each VC.
5. Early retry (``message_early_retry``). Sender 0 requests message 0 and sends the request
   again before the answer arrives. Both requests reach a disabled channel and are
   rejected, and the receiver posts two notifications for one message. On an enabled
   channel, the same duplicate arriving after the message has completed would open a
   second entry, which reserves space and later times out with status 3. Test: answer a request
   one cycle before ``REQ_TIMEOUT`` expires (at the smallest allowed value) and check that
   no second request is sent and exactly one notification is posted.
6. No entry timeout (``message_no_timeout``). Sender 0's cluster resets with its request
   for message 0 in flight. Messages 1 and 2 are rejected because the channel is not yet
   enabled. The channel is then enabled, message 0's stale request is granted, its sender
   discards the grant, and the entry stays open with nothing left to happen. Test: with ``MSG_TIMEOUT`` = 0, reset a sending
   cluster after its grant and check that the entry stays open (status of later requests);
   with ``MSG_TIMEOUT`` = 1, check that it closes with status 3 after 64 cycles.
7. Missing bypass (``rx_no_bypass``, ``rx_header_bypass_only``). A write command of channel
   0 enters READ, and a request for channel 0 enters READ in the next cycle. In MODIFY the
   request sees the table's old entry (disabled), because the command is writing back in
   that cycle. Test: write a channel by ``CHAN_CMD`` and send a request for it so that it
   reaches the pipeline one cycle behind the command; check it is granted at offset 0.
8. Missing header bypass (``rx_no_header_bypass``). Channel 0 has room for one unit. Two
   requests for it enter READ in consecutive cycles, both see ``wp`` = 0 and both are
   granted the same range. Test: two requests for one channel in consecutive cycles with
   room for one message; check the second is rejected with status 2.
9. Disable without write cycle (``rx_disable_skips_write_cycle``). A disable of channel 0
   is in WRITE when a request for channel 0 enters READ and reads ``enable`` = 1. The
   disable has left WRITE when the request is in MODIFY, so no bypass applies, and the
   request is granted on a disabled channel. Test: disable a channel by ``CHAN_CMD`` and
   send a request for it to reach the pipeline two cycles behind; check it is rejected with
   status 1.
10. No hold (``rx_no_hold``). A request for channel 0 is in READ when a ``CHAN_CMD`` read of
    channel 0 enters behind it. The command reads the table before the request's
    write-back and returns the old ``wp``. A set-size in its place would write the old
    ``wp`` back. Test: a request, then a ``CHAN_CMD`` set-size of the same channel one cycle
    later, then a second request; check the read-back ``wp`` and that the two messages do
    not overlap.
11. Request priority (``rx_request_first``). A ``CHAN_CMD`` read of channel 0 waits while
    requests for channel 0 arrive every three cycles, and each one enters first and holds
    the command again. Test: send requests for one channel every third cycle while a
    ``CHAN_CMD`` of that channel is pending; check the ring response arrives within the
    stated bound.
12. Credit on steering (``message_credit_on_steering``). After start-up the router sends a
    request, which goes straight into the empty head slot, and no credit goes back until it
    is steered, so the router holds one credit fewer than the FIFO has room for. Nothing
    overflows, and the cost is rate only. Test: the ``+test=single_slice`` run with an eject
    credit delay of 5 in the router model, which fails below one flit per cycle.

Choices for the specification
-----------------------------

The models had to decide the points below. Each is proposed for ``doc/interface.rst``.

* Admission order. A request is answered in this order: an open entry for its (source,
  ``seq``) gives a grant; a full message table gives a refuse, without reading the channel
  table; a disabled channel gives a reject with status 1; a message over the limit gives a
  reject with status 2; otherwise it is granted. A request that finds the reply queue full
  is dropped whole: no entry is opened and nothing is reserved.
* ``REQ_TIMEOUT`` must be longer than the longest time from a request leaving the sender to
  its answer arriving, so a request is sent again only after it was dropped. A duplicate
  request that reaches the receiver after its message completed cannot be told from a new
  one (counterexample 5).
* A sender discards an answer whose ``seq`` belongs to a message that its own mesh reset
  dropped. Any other answer that it is not waiting for is an error.
* ``MSG_TIMEOUT`` = 0 is for tests only. With it, an entry whose sender was reset after the
  grant stays open until the receiving cluster's mesh reset, and enough of them fill the
  table, so that every later request is refused (counterexample 6).
* An entry timeout may fire while packets of the message are still in the mesh. Those
  packets are discarded and counted, and the message's space is not given to another
  message, because ``wp`` never goes back.
* The count of missing packets is decremented when the packet's last write beat is
  accepted, as the specification already says (counterexample 3).
* Credit start-up: the rule that both ends leave reset within 16 cycles and wait
  ``CREDIT_START_DELAY`` = 32 cycles is what keeps a pulse from reaching an end in reset
  (counterexample 4). The bench should check it at the 16-cycle skew.
* After a mesh reset the router sends the rest of a packet it had started, and the block
  discards it up to the next head, as the specification says.
* Channel table pipeline: nothing enters the table's read stage while the operation one
  stage ahead will write back. Every operation except a ``CHAN_CMD`` read writes back, a
  disable included (counterexample 9).
* A header takes the write-back bypass from the operation one stage ahead when it is on
  the same channel and changes the entry, whether a header, a write, a set-size or a
  disable (counterexamples 7 and 8).
* A ``CHAN_CMD`` does not take the bypass and is held while a header of its channel is in
  the read or modify stage (counterexample 10). Giving commands the bypass too would make
  the hold unnecessary. We checked that alternative once by hand (bypass for every
  operation and no hold): it passes with 295,632 states, but it is not a ``make`` target.
* A waiting ``CHAN_CMD`` and a waiting request take turns to enter the pipeline. Each then
  waits at most 4 cycles (counterexample 11).
* A request uses the channel table for three cycles and a second request can follow one
  cycle later, after which the pipeline takes no new operation for two cycles. Control
  packets therefore stall the eject FIFO for up to two cycles each, which the statement
  that the receiver never stalls its eject path for a control packet should allow, for
  example: "A control packet waits at most 4 cycles for the channel table, and never for
  a message table entry, a slot, the reply queue or core memory."

Eager admission model
---------------------

``model/message_eager.m`` checks the design chosen in the specification's section on
admission cost and throughput, in which a message of one packet is sent without a request.
It is the message model with these changes:

* sender 0 posts messages 0 and 1, one packet each, which go out eagerly; sender 1 posts
  message 2, of two packets, which asks first. The channel holds 3 packets, so in some orders
  one message does not fit;
* an eager packet is a data packet of its own kind. Its sender keeps the message until the
  answer: a grant completes it, a reject ends it with the reject's status, and a refuse or no
  answer sends an ordinary request for it, after which the data goes again on the grant;
* the receive engine admits an eager head with the checks and order of a request. It waits
  for a free slot whatever the outcome, keeps the payload only on a grant, and drops the
  packet whole when the reply queue has no room for its answer.

The sizes are those of the message model apart from the messages and the channel: 2 entries,
2 slots, a reply queue of 1, one VC, and the same resets (none, the sender's, both). The eject
path is also the message model's, a staging FIFO of ``EJ_DEPTH`` = 2 behind a head slot, and the
router's eject credit goes back as a flit enters the head slot, where the RTL returns it.

Checks, in addition to those of the message model:

* an eager head never finds an open entry of its own key (an eager packet is sent once, and
  its retries are requests);
* a send completion with status 0 is never posted for a message that the receiver neither
  notified nor lost in its own reset, checked once all traffic has finished.

New cover points: an eager packet refused on a full table, rejected for a disabled channel and
over the limit, dropped on a full reply queue and cut by a sender reset; a refused eager
message granted on its request; an eager packet asked for again after the request timeout;
and an eager entry beside a granted two-packet message holding both entries.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - ``message_eager``
     - 6,836,199
     - 84 s
     - no error, every cover point reached
   * - ``message_eager_late_timeout``
     - 2,643,240
     - 77 s
     - no error, liveness proved

The broken variants run with ``make model-broken`` like the others.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - check that fails
   * - ``eager_answer_dropped``
     - an eager packet is decided without room for its answer, and the answer is lost
     - second notification for one message
   * - ``eager_refuse_dropped``
     - the sender completes an eager message on a refuse
     - message completed as sent never reached its receiver
   * - ``eager_early_retry``
     - the request timeout does not wait for the eager packet itself
     - second notification for one message
   * - ``eager_credit_on_steering``
     - the router's eject credit is returned when a flit leaves the head slot
     - eject credits are conserved

Their traces, each of which becomes a bench test once the design is built:

1. Answer dropped. Message 2's request is rejected on the disabled channel and its answer
   waits in the reply queue. Message 0's eager packet is rejected as well, its notification
   is posted and its answer is lost. Sender 0 asks again and the receiver rejects and notifies
   a second time. Test: hold the receiving block's inject credits while two eager packets
   reach a full reply queue; check one notification for each and the ``ERR_COUNT`` of the
   dropped one.
2. Refuse taken as done. Message 0's eager packet and message 2's request are granted, and
   message 0's payload has not drained yet, so both entries are open when message 1's eager
   packet arrives and is refused. Its sender completes
   it, and the message is never delivered. Test: fill a receiver's message table with granted
   messages whose data is withheld, send an eager message, and check that its send completion
   follows the grant of its retry.
3. Early retry. Sender 0 asks again for message 0 while its eager packet is still on its way.
   Both reach the disabled channel and are rejected, and the receiver notifies twice. On an
   enabled channel a request that arrives after the eager message was written opens a second
   reservation. Test: hold ``mwr_ready`` low at the receiver while an eager packet waits for a
   slot, with ``REQ_TIMEOUT`` at its smallest allowed value; check one notification.
4. Credit on steering. The trace is that of the message model's counterexample 12, with
   message 2's request in the empty head slot, and the test is the same.

Decisions the model made, for the specification:

* Every retry of an eager message is a request, never a second eager packet.
* An eager packet that finds the reply queue full is dropped whole, as a request is.
* The send completion of an eager message waits for its grant.

Not modelled, besides what the message model leaves out:

* the RTL's order inside the receiver, where the payload is written into its slot before
  the admission result and the slot is freed on a refuse. The model decides at the head and
  takes the slot only on a grant, after waiting for a free one;
* the admission window: each sender has one message at a time, so answers never arrive out
  of descriptor order, and coalesced answers are not modelled (the admission window model
  below has two messages per sender);
* the re-read of a refused message from core memory, the number spacing of 5 cycles and the
  wrap of sequence numbers;
* a message of more than one packet sent eagerly, which the design does not allow, and a
  channel enabled again after a receiver reset, so the second delivery of a message whose
  grant that reset lost is not reached.

Admission window model
----------------------

``model/message_window.m`` checks the rule of the specification's section on admission cost
and throughput that a full message table neither deadlocks a VC nor loses a message, with
more messages in a sender's admission window than the receiver has entries. Two senders
send to one channel of a receiver with one message table entry:

* sender 0 posts messages 0 and 1, of two packets each. Sender 1 posts message 2, of two
  packets, and message 3, of one packet, which goes out eagerly. Both messages of a sender
  are in its window at once, and each message of two packets asks as soon as it is posted;
* a sender issues its reads to core memory one packet at a time, with at most two packets
  read and not yet staged. Read data returns in order after any number of steps and enters
  a staging buffer of two packets when there is room. Packets leave the staging buffer in
  order, one at a time, while the mesh has room;
* the receiver grants a request while its entry is free and refuses it otherwise. A refused
  message asks again (``RETRY_DELAY`` is any time). An eager packet is admitted as a request
  is, and its data is kept only on a grant. A refused eager message asks with a request and
  is read again after that grant, as an ordinary data packet;
* a send completion is posted once the message's last packet has left the staging buffer,
  and for the eager message once its grant has also arrived. Slots retire in descriptor
  order;
* the entry timeout. ``MSG_TIMEOUT`` is taken longer than any packet takes, so the entry
  times out only once no packet of its message is in the network and the rest can come
  only after a wait without a bound. That is when its sender has sent it all, or when the
  table is stuck. The table is stuck when every entry is held by a granted message with no
  packet in the network whose data stands behind a staged packet that waits for its own
  grant and may not be dropped, since no grant can be given before an entry frees. A late
  packet of a timed-out message is discarded.

The constant ``SENDER_RULE`` selects the sender's rule. In each of them a message is read
whole once its first read is issued.

* ``READ_AHEAD`` is the design. The reader reads every message in descriptor order as soon
  as it is in the window, before its answer, and a staged packet leaves on its own
  message's grant, or at once if eager. When the packet at the front of the staging buffer
  belongs to a message without a grant (unanswered or refused) and a granted message of the
  same sender still has data to send, the sender drops that message. Its staged packets are
  removed, every read of it still outstanding is marked so that its data is discarded on
  return, its in-order read ends, and it is read again only after its grant. The reader
  takes such a message ahead of the next one in descriptor order when it is between
  messages, oldest first, as it takes a refused eager message. The drop is a rule that may fire
  in any state where its condition holds, so it covers the design's discard of a refused
  packet at once and of an unanswered one after up to 63 cycles, as well as every answer
  that arrives first.
* ``READ_AFTER_GRANT`` is the rule before it. A message of more than 64 bytes is read only
  after its grant. Between messages the reader takes the oldest message whose data may
  leave, a granted message or an eager one not yet sent, so the staging buffer holds nothing
  that waits for an answer. It runs as ``message_window_after_grant``.
* ``DESCRIPTOR_ORDER`` is the older rule, which is ``READ_AHEAD`` without the drop. The
  design without its drop is therefore this variant and needs none of its own.

The mesh delivers packets in any order, as in the message model, and the receiver takes a
packet whole: it writes a data packet at once and answers a request when the answer path
has room. The eject path, slots, reply queue, the request timeout, resets and rejects are
the message and eager models' and are left out.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - senders, messages in a window
     - 2, 2 each (one eager)
     - 512 sources, 4 each
   * - packets per message
     - 2, and 1 for the eager message
     - 1 to 256
   * - message table entries
     - 1, and 2 in ``message_window_two_entries``
     - 16
   * - sender staging buffer
     - 2 packets
     - 2 packets
   * - reads outstanding and not yet staged
     - 2 packets
     - 16 beats (4 packets)
   * - channel buffer
     - 8 packets, room for every message
     - up to 256 KB
   * - packets in the mesh
     - 3 towards the receiver, 2 answers back
     - any

Checks:

* a message that the receiver notified with status 3 (entry timeout) is never completed by
  its sender with status 0, which would leave its data discarded while the core takes it as
  delivered. In this model an entry can time out only in a stuck table, so this is the
  requirement that a full table loses no message;
* once all traffic has finished, every message is written at its reservation and notified
  with status 0;
* send completions are in descriptor order;
* a message is dropped at most once, and no data of a dropped message enters the staging
  buffer before its grant;
* with ``READ_AFTER_GRANT``, the staging buffer and the reads outstanding hold only data of
  granted or eager messages;
* a data packet of a message that was not timed out finds its entry, and packets of a
  message leave the staging buffer in index order, each once;
* deadlock: rumur's ``stuck`` detection, with the idle rule allowed only when everything is
  done, and liveness: from every state, a state is reachable in which every message is
  retired and the network, the reads and the table are empty. Refused requests ask again
  without end, so a stuck table is a loop, not a stuck state, and is caught by the liveness
  proof.

Cover points show a request and an eager packet refused on a full table, both senders
refused while the entry is held, a later message granted while an earlier one of its sender
is refused, the entry held by such a later message, a later message's data sent while an
earlier one waits for its grant, and a refused eager message granted on its request and
sent again as a data packet. For the drop they show a drop of an unanswered and of a
refused message, a drop with a read of the dropped message outstanding and with a read of a
granted message behind it, the discarded data returning, and a dropped message read again
after its grant. The last one shows an eager message held behind staged data that waits
for a grant. ``message_window_after_grant`` leaves out the drop covers and the last one,
which it cannot reach, and ``message_window_two_entries`` leaves out the entry held by a
later message, since one message cannot hold both entries. The entry timeout fires in none
of the three runs, which the check that every message is notified with status 0 confirms.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``message_window``
     - 121,228
     - 547,390
     - 4 s
     - no error, every cover point reached, liveness proved
   * - ``message_window_two_entries``
     - 498,344
     - 2,188,824
     - 17 s
     - no error, every cover point reached, liveness proved
   * - ``message_window_after_grant``
     - 69,923
     - 232,174
     - 2 s
     - no error, every cover point reached, liveness proved

The run with two entries is the smallest in which a dropped message can be granted while a
read of its dropped pass is still outstanding (trace 5).

The broken variants run with ``make model-broken`` like the others.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - check that fails
   * - ``window_descriptor_order``
     - ``SENDER_RULE`` = ``DESCRIPTOR_ORDER``: data read before the grant and no drop
     - message completed with status 0 was lost by the entry timeout
   * - ``window_descriptor_order_no_timeout``
     - the same, and ``MSG_TIMEOUT`` = 0
     - liveness property "every message finishes and the network drains"
   * - ``window_drop_keeps_read``
     - the drop leaves the reads outstanding unmarked
     - data of a dropped message staged before its grant
   * - ``window_dropped_read_in_order``
     - a dropped message stays in the descriptor-order read
     - message dropped twice
   * - ``window_discard_by_message``
     - two entries, and returning data is discarded while its message has no grant rather
       than by a mark on the read
     - packets of a message out of order

Their traces, each of which becomes a bench test:

1. Lost message (``window_descriptor_order``, 22 steps, 49,009 states). Sender 0 posts
   messages 0 and 1, stages both packets of message 0 and has both reads of message 1
   outstanding. Message 1's request reaches the receiver first and is granted. Message 1
   holds the entry while its data waits behind message 0's, and message 0 can only be
   refused until the entry frees, so the table is stuck. The entry times out and message 1
   is notified with status 3. Message 0 is then granted and sent, message 1's packets
   follow and are discarded, and sender 0 completes message 1 with status 0. Test: give a
   receiver a message table of one entry, post two messages of more than 64 bytes from one
   slice, grant the second request first and refuse the first until the entry frees. Check
   that the first message is dropped and read again after its grant, that the second
   message's data goes out on its grant, and that both are notified with status 0.
2. Deadlock (``window_descriptor_order_no_timeout``, 25 steps, 101,282 states). Sender 0
   stages both packets of message 0. Sender 1's message 2 is granted and finishes, and
   message 1 is refused once and granted on its retry while message 0's request is still on
   its way. From there message 0 is refused without end, message 1 waits behind its staged
   data, and no state with every message finished is reachable. The test is the one above
   with ``MSG_TIMEOUT`` = 0, which without the drop never finishes.
3. Read kept (``window_drop_keeps_read``, 9 steps, 1,844 states). Sender 0 stages the first
   packet of message 0 while the read of the second is outstanding. Message 1 is granted and
   sender 0 drops message 0, but leaves that read unmarked, so its data enters the staging
   buffer without a grant and would head it again with nothing left to drop it. Test: the
   test of trace 1 with the core's read responses held, so that message 0's second packet is
   still being read when message 1's grant arrives. Check that message 0's packets leave
   only after its grant, each once and in index order.
4. Read again in order (``window_dropped_read_in_order``, 10 steps, 3,050 states). After
   the drop, message 0 stays in the descriptor-order read, so the reader reads it again at
   once. Its packet heads the staging buffer without a grant and is dropped a second time.
   Test: in the test of trace 1, count the core reads of message 0. There must be two
   passes, the second after its grant.
5. Discard by message (``window_discard_by_message``, 12 steps, 6,860 states). With two
   entries, both of sender 0's requests are granted. Sender 0 takes message 1's grant first,
   while message 0's first packet is staged and its second read is outstanding, and drops
   message 0, whose grant is already on its way. That grant arrives before the read data,
   which a sender that decides by the message's state then keeps as message 0's second
   packet, ahead of the first one's re-read. Test: give a receiver two free entries, post two
   messages of more than 64 bytes from one slice, deliver the second grant one cycle before
   the first while the first message's read responses are held, and release them after both
   grants. Check that the first message's packets leave in index order, each once.

Decisions the model made, for the specification:

* The sender reads every message in descriptor order as soon as it is in the window, before
  its answer. A staged packet leaves on its own message's grant, or at once if eager, in
  staging order and one at a time.
* When the front of the staging buffer is a packet of a message without a grant and a
  granted message of the same sender still has data to send, that message is dropped and
  read again only after its grant. Without the drop, a message that holds an entry can wait
  for an earlier message's grant, which cannot come while the entry is held (traces 1 and 2).
  A dropped message leaves the descriptor-order read for good (trace 4), so each message is
  dropped at most once, and with a window of 4 a granted message waits behind at most three
  drops.
* Every read still outstanding at the drop is marked, and its data is discarded when it
  returns. The message's state cannot decide this, because a message may be dropped while
  its grant is on its way and then be granted before the data of the dropped pass returns
  (trace 5). Such a drop costs one more read of the message and nothing else.
* A granted message that waits to be read again is read ahead of the next message in
  descriptor order when the reader is between messages, oldest first, as a refused eager
  message is.
* Send completions stay in descriptor order. A slot retires in order even when a later
  message's data went out first.
* An eager message read behind the staged data of an earlier message without a grant waits
  for that grant, because the drop needs a granted message. It holds no entry, so nothing
  deadlocks, but its wait has no bound while the earlier message's receiver keeps refusing,
  and with ``READ_AFTER_GRANT`` it went ahead. We checked once by hand (not a ``make``
  target) that dropping also for an eager message not yet sent passes, with 283,859 states
  at one entry and 1,320,129 at two. The specification must say which of the two the design
  does.
* A reject ends a message whose data may already be staged or outstanding. That data must
  be discarded as on a drop, or the rejected message's packet heads the staging buffer for
  good whenever no granted message waits. The model has no rejects, so this follows from the
  rule and not from a run.

Not modelled, besides what the message and eager models leave out:

* more entries, senders and messages: one entry below a window of two is the smallest case
  in which a later message can hold every entry, and two entries the smallest in which a
  dropped message is granted with a read of its dropped pass outstanding;
* windows of more than two messages, so a granted message behind more than one drop, and
  slots refilled after a retire;
* the read latency in cycles and reads of single beats. Reads return in order, whole
  packets at a time, after any number of steps;
* rejects, resets and the request timeout, which end or repeat a request without holding an
  entry. A message whose request timed out is one without an answer here;
* an entry timeout shorter than a packet takes, with which the design may time out an entry
  whose data is still on its way, as the message model's run ``message`` allows;
* the rate that either rule reaches, which the bench's ``+test=single_slice`` run measures.

Running the models
------------------

``make model`` installs rumur with apt-get when it is missing, generates and compiles each
verifier in ``build/model/`` and fails if any run finds an error, misses a cover point or
passes 300 s. ``make model-broken`` runs the variants. Traces are in
``build/model/NAME.log``.
