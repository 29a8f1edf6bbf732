-- Sender 0 posts single-packet messages 0 and 1 with the same core tag, the second only after
-- the first has its send completion. Both go out eagerly, without a request. Sender 1 posts
-- message 2, of two packets, which asks first. All three go to one channel of slice 0 of the
-- receiving block. Data packets are a head flit and a tail flit, the tail standing for the
-- four payload flits and carrying the payload's identity. Buffer cells are 64-byte packets.

const
  SENDERS: 2;
  MESSAGES: 3;
  PACKETS: 2;                         -- longest message
  ENTRIES: 2;
  SLOTS: 2;
  CELLS: 3;                           -- one message in some orders does not fit
  VCS: 1;
  EJ_DEPTH: 2;
  FLIT_DEPTH: 2;
  RT_DEPTH: 1;
  MESH_SIZE: 4;                       -- a full mesh holds the senders back
  REPLY_MESH_SIZE: 2;

  -- false: MSG_TIMEOUT is longer than any packet takes to arrive, so an entry times out only
  -- once no packet of its message is left in the network
  EARLY_TIMEOUT: true;

type
  Sender: 0..SENDERS-1;
  MsgId: 0..MESSAGES-1;
  PacketIndex: 0..PACKETS-1;
  PacketCount: 0..PACKETS;
  SeqNum: 0..3;
  Vc: 0..VCS-1;
  EntryId: 0..ENTRIES-1;
  SlotId: 0..SLOTS-1;
  Cell: 0..CELLS-1;
  CellCount: 0..CELLS;
  MeshIndex: 0..MESH_SIZE-1;
  MeshCount: 0..MESH_SIZE;
  ReplyIndex: 0..REPLY_MESH_SIZE-1;
  ReplyCount: 0..REPLY_MESH_SIZE;
  StagingIndex: 0..EJ_DEPTH;          -- one spare place, so that an overflow reaches the invariant
  StagingCount: 0..EJ_DEPTH+1;
  SliceIndex: 0..FLIT_DEPTH-1;
  SliceCount: 0..FLIT_DEPTH;
  RouterCount: 0..RT_DEPTH;

  Kind: enum { REQUEST, DATA, EAGER, GRANT, REFUSE, REJECT };
  Status: enum { OK, DISABLED, OVER_LIMIT, TIMEOUT, PACKET_ERROR };
  Phase: enum { NOT_POSTED, EAGER_READY, EAGER_WAIT, REQUESTING, WAITING_RETRY, SENDING, DONE, DROPPED };
  FrameState: enum { WAIT_HEAD, IN_PACKET, DISCARD };
  ResetPlan: enum { NO_RESET, SENDER_RESET, BOTH_RESETS };

  -- a packet in the mesh on its way to the receiver
  Packet: record
    kind: Kind;
    src: Sender;
    seq: SeqNum;
    index: PacketIndex;
    msg: MsgId;                       -- model only
    cut: boolean;                     -- sender reset mid-packet, ends with an err tail
  end;

  -- an answer on its way back to a sender
  Reply: record
    kind: Kind;
    dst: Sender;
    seq: SeqNum;
    status: Status;
    msg: MsgId;                       -- model only
  end;

  Flit: record
    head: boolean;
    tail: boolean;
    err: boolean;
    kind: Kind;
    src: Sender;
    seq: SeqNum;
    index: PacketIndex;
    msg: MsgId;                       -- payload identity in a tail, model only
  end;

var
  -- SENDERS
  message: array [MsgId] of record
    phase: Phase;
    seq: SeqNum;
    sent: PacketCount;
  end;
  seqCounter: array [Sender] of SeqNum;
  senderResetUsed: boolean;

  -- MESH
  mesh: array [MeshIndex] of record valid: boolean; p: Packet; end;
  replies: array [ReplyIndex] of record valid: boolean; r: Reply; end;

  -- ROUTER PORT OF THE RECEIVING BLOCK
  routerInReset: boolean;
  routerEjCredit: array [Vc] of StagingCount;
  routerPending: array [Vc] of record valid: boolean; p: Packet; end;
  routerInj: array [Vc] of record valid: boolean; r: Reply; end;
  injReturned: array [Vc] of RouterCount;

  -- TOP OF THE RECEIVING BLOCK
  blockInReset: boolean;
  ejReturned: array [Vc] of StagingCount;
  blockInjCredit: array [Vc] of RouterCount;
  staging: array [Vc] of record count: StagingCount; flit: array [StagingIndex] of Flit; end;
  head: array [Vc] of record valid: boolean; flit: Flit; end;
  sliceCredit: array [Vc] of SliceCount;

  -- RECEIVE ENGINE OF SLICE 0
  sliceFifo: array [Vc] of record count: SliceCount; flit: array [SliceIndex] of Flit; end;
  frame: array [Vc] of record state: FrameState; slot: SlotId; end;
  slot: array [SlotId] of record
    valid: boolean;
    full: boolean;
    entry: EntryId;
    index: PacketIndex;
    payloadMsg: MsgId;                -- model only
    payloadIndex: PacketIndex;        -- model only
  end;
  entry: array [EntryId] of record
    valid: boolean;
    src: Sender;
    seq: SeqNum;
    base: Cell;
    missing: PacketCount;
    err: boolean;
    owner: MsgId;                     -- model only
  end;
  replyQueue: record valid: boolean; r: Reply; end;
  enable: boolean;
  wp: CellCount;
  receiverResetUsed: boolean;

  -- CORE MEMORY AND OBSERVATIONS, MODEL ONLY
  memory: array [Cell] of record valid: boolean; msg: MsgId; index: PacketIndex; end;
  reservation: array [MsgId] of Cell;
  notified: array [MsgId] of boolean;
  timedOut: array [MsgId] of boolean;
  lostInReset: array [MsgId] of boolean;
  completedOk: array [MsgId] of boolean;  -- send completion with status 0
  accounted: array [MsgId] of boolean;    -- notified once, or its entry lost in a receiver reset
  wasEager: array [MsgId] of boolean;
  strayAllowed: array [Vc] of boolean;
  resetPlan: ResetPlan;

-- MESSAGE PROPERTIES

function SenderOf(m: MsgId): Sender;
begin
  if m < 2 then return 0; else return 1; end;
end;

function PacketsOf(m: MsgId): PacketCount;
begin
  if m < 2 then return 1; else return 2; end;
end;

function Eager(m: MsgId): boolean;
begin
  return PacketsOf(m) = 1;
end;

function VcOf(m: MsgId): Vc;
begin
  return m % VCS;
end;

-- BAGS AND FIFOS

function PacketCode(p: Packet): 0..1023;
var code: 0..1023;
begin
  code := p.msg * 3;
  if p.kind = DATA then code := code + 1; end;
  if p.kind = EAGER then code := code + 2; end;
  code := code * 2 + p.index;
  code := code * 2 + (p.cut ? 1 : 0);
  code := code * 4 + p.seq;
  return code;
end;

function MeshCountOf(): MeshCount;
var n: MeshCount;
begin
  n := 0;
  for i: MeshIndex do
    if mesh[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- The mesh is kept sorted so that the order of arrival does not multiply the states.
procedure SortMesh();
var held: Packet;
begin
  for i: MeshIndex do
    for j: MeshIndex do
      if j < MESH_SIZE - 1 then
        if mesh[j+1].valid & (!mesh[j].valid | PacketCode(mesh[j+1].p) < PacketCode(mesh[j].p)) then
          if mesh[j].valid then
            held := mesh[j].p;
            mesh[j].p := mesh[j+1].p;
            mesh[j+1].p := held;
          else
            mesh[j].p := mesh[j+1].p;
            mesh[j].valid := true;
            mesh[j+1].valid := false;
            undefine mesh[j+1].p;
          end;
        end;
      end;
    end;
  end;
end;

procedure MeshAdd(p: Packet);
begin
  assert MeshCountOf() < MESH_SIZE "mesh model too small";
  mesh[MESH_SIZE-1].valid := true;
  mesh[MESH_SIZE-1].p := p;
  SortMesh();
end;

procedure MeshRemove(i: MeshIndex);
begin
  mesh[i].valid := false;
  undefine mesh[i].p;
  SortMesh();
end;

function ReplyCode(r: Reply): 0..1023;
var code: 0..1023;
begin
  code := r.msg * 3;
  if r.kind = REFUSE then code := code + 1; end;
  if r.kind = REJECT then code := code + 2; end;
  code := code * 3;
  if r.status = DISABLED then code := code + 1; end;
  if r.status = OVER_LIMIT then code := code + 2; end;
  return code * 4 + r.seq;
end;

procedure ReplyAdd(r: Reply);
var held: Reply;
begin
  assert !replies[REPLY_MESH_SIZE-1].valid "reply mesh model too small";
  replies[REPLY_MESH_SIZE-1].valid := true;
  replies[REPLY_MESH_SIZE-1].r := r;
  for i: ReplyIndex do
    for j: ReplyIndex do
      if j < REPLY_MESH_SIZE - 1 then
        if replies[j+1].valid & (!replies[j].valid | ReplyCode(replies[j+1].r) < ReplyCode(replies[j].r)) then
          if replies[j].valid then
            held := replies[j].r;
            replies[j].r := replies[j+1].r;
            replies[j+1].r := held;
          else
            replies[j] := replies[j+1];
            replies[j+1].valid := false;
            undefine replies[j+1].r;
          end;
        end;
      end;
    end;
  end;
end;

procedure ReplyRemove(i: ReplyIndex);
begin
  for j: ReplyIndex do
    if j >= i & j < REPLY_MESH_SIZE - 1 then
      replies[j] := replies[j+1];
    end;
  end;
  replies[REPLY_MESH_SIZE-1].valid := false;
  undefine replies[REPLY_MESH_SIZE-1].r;
end;

procedure ReturnEjectCredit(v: Vc);
begin
  if !routerInReset then
    routerEjCredit[v] := routerEjCredit[v] + 1;
  end;
end;

-- The router's credit goes back as a flit enters the head slot, which the router does not
-- count.
procedure HeadLoad(v: Vc; f: Flit);
begin
  head[v].valid := true;
  head[v].flit := f;
  ReturnEjectCredit(v);
end;

procedure StagingPop(v: Vc);
begin
  for i: StagingIndex do
    if i < EJ_DEPTH then
      staging[v].flit[i] := staging[v].flit[i+1];
    end;
  end;
  undefine staging[v].flit[EJ_DEPTH];
  staging[v].count := staging[v].count - 1;
end;

procedure StagingPush(v: Vc; f: Flit);
begin
  assert !blockInReset "router sent a flit into a block in reset";
  if !head[v].valid & staging[v].count = 0 then
    HeadLoad(v, f);
  else
    staging[v].flit[staging[v].count] := f;
    staging[v].count := staging[v].count + 1;
  end;
end;

procedure SlicePop(v: Vc);
begin
  for i: SliceIndex do
    if i < FLIT_DEPTH - 1 then
      sliceFifo[v].flit[i] := sliceFifo[v].flit[i+1];
    end;
  end;
  undefine sliceFifo[v].flit[FLIT_DEPTH-1];
  sliceFifo[v].count := sliceFifo[v].count - 1;
  sliceCredit[v] := sliceCredit[v] + 1;
end;

-- WHERE PACKETS ARE

-- any flit of a data or eager packet of the message on its way to the receive engine
function DataInFlight(m: MsgId): boolean;
begin
  for i: MeshIndex do
    if mesh[i].valid then
      if mesh[i].p.kind != REQUEST & mesh[i].p.msg = m then return true; end;
    end;
  end;
  for v: Vc do
    if routerPending[v].valid then
      if routerPending[v].p.msg = m then return true; end;
    end;
    if head[v].valid then
      if !head[v].flit.head | head[v].flit.kind != REQUEST then
        if head[v].flit.msg = m then return true; end;
      end;
    end;
    for i: StagingIndex do
      if i < staging[v].count then
        if !staging[v].flit[i].head | staging[v].flit[i].kind != REQUEST then
          if staging[v].flit[i].msg = m then return true; end;
        end;
      end;
    end;
    for i: SliceIndex do
      if i < sliceFifo[v].count then
        if !sliceFifo[v].flit[i].head | sliceFifo[v].flit[i].kind != REQUEST then
          if sliceFifo[v].flit[i].msg = m then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

-- The request timeout is longer than any answer takes, an eager packet's wait for a slot
-- included, so a sender asks again only when its request or eager packet and every answer
-- to it have left the network.
function AdmissionInFlight(m: MsgId): boolean;
begin
  if Eager(m) & DataInFlight(m) then return true; end;
  for i: MeshIndex do
    if mesh[i].valid then
      if mesh[i].p.kind = REQUEST & mesh[i].p.msg = m then return true; end;
    end;
  end;
  for v: Vc do
    if head[v].valid then
      if head[v].flit.head & head[v].flit.kind = REQUEST & head[v].flit.msg = m then return true; end;
    end;
    for i: StagingIndex do
      if i < staging[v].count then
        if staging[v].flit[i].head & staging[v].flit[i].kind = REQUEST & staging[v].flit[i].msg = m then return true; end;
      end;
    end;
    for i: SliceIndex do
      if i < sliceFifo[v].count then
        if sliceFifo[v].flit[i].head & sliceFifo[v].flit[i].kind = REQUEST & sliceFifo[v].flit[i].msg = m then return true; end;
      end;
    end;
    if routerInj[v].valid then
      if routerInj[v].r.msg = m then return true; end;
    end;
  end;
  if replyQueue.valid then
    if replyQueue.r.msg = m then return true; end;
  end;
  for i: ReplyIndex do
    if replies[i].valid then
      if replies[i].r.msg = m then return true; end;
    end;
  end;
  return false;
end;

function EntryBusy(e: EntryId): boolean;
begin
  for s: SlotId do
    if slot[s].valid then
      if slot[s].entry = e then return true; end;
    end;
  end;
  return false;
end;

function Quiescent(): boolean;
begin
  for m: MsgId do
    if message[m].phase != DONE & message[m].phase != DROPPED then return false; end;
  end;
  if blockInReset | routerInReset | replyQueue.valid then return false; end;
  for i: MeshIndex do
    if mesh[i].valid then return false; end;
  end;
  for i: ReplyIndex do
    if replies[i].valid then return false; end;
  end;
  for v: Vc do
    if routerPending[v].valid | routerInj[v].valid then return false; end;
    if staging[v].count != 0 | head[v].valid | sliceFifo[v].count != 0 | frame[v].state != WAIT_HEAD then return false; end;
  end;
  for s: SlotId do
    if slot[s].valid then return false; end;
  end;
  for e: EntryId do
    if entry[e].valid then return false; end;
  end;
  return true;
end;

-- RECEIVER ACTIONS

procedure Notify(m: MsgId; status: Status);
begin
  assert !notified[m] "second notification for one message";
  notified[m] := true;
  accounted[m] := true;
end;

procedure ClearEntry(e: EntryId);
begin
  entry[e].valid := false;
  undefine entry[e].src;
  undefine entry[e].seq;
  undefine entry[e].base;
  undefine entry[e].missing;
  undefine entry[e].err;
  undefine entry[e].owner;
end;

procedure CloseEntry(e: EntryId);
var m: MsgId;
begin
  m := entry[e].owner;
  if entry[e].err then
    Notify(m, PACKET_ERROR);
  else
    for i: PacketIndex do
      if i < PacketsOf(m) then
        assert memory[entry[e].base + i].valid "notification before the data was written";
        assert memory[entry[e].base + i].msg = m & memory[entry[e].base + i].index = i
          "notification over another message's data";
      end;
    end;
    Notify(m, OK);
  end;
  ClearEntry(e);
end;

procedure PacketDone(e: EntryId);
begin
  assert entry[e].missing > 0 "more packets than the message has";
  entry[e].missing := entry[e].missing - 1;
  if entry[e].missing = 0 then
    CloseEntry(e);
  end;
end;

procedure FreeSlot(s: SlotId);
begin
  slot[s].valid := false;
  slot[s].full := false;
  undefine slot[s].entry;
  undefine slot[s].index;
  undefine slot[s].payloadMsg;
  undefine slot[s].payloadIndex;
end;

procedure Answer(kind: Kind; f: Flit; status: Status);
begin
  replyQueue.valid := true;
  replyQueue.r.kind := kind;
  replyQueue.r.dst := f.src;
  replyQueue.r.seq := f.seq;
  replyQueue.r.status := status;
  replyQueue.r.msg := f.msg;
end;

procedure OpenEntry(e: EntryId; f: Flit);
begin
  entry[e].valid := true;
  entry[e].src := f.src;
  entry[e].seq := f.seq;
  entry[e].base := wp;
  entry[e].missing := PacketsOf(f.msg);
  entry[e].err := false;
  entry[e].owner := f.msg;
  timedOut[f.msg] := false;
  lostInReset[f.msg] := false;
  reservation[f.msg] := wp;
  wp := wp + PacketsOf(f.msg);
end;

function FreeEntryOf(var e: EntryId): boolean;
begin
  for i: EntryId do
    if !entry[i].valid then
      e := i;
      return true;
    end;
  end;
  return false;
end;

function FindEntry(f: Flit; var e: EntryId): boolean;
begin
  for i: EntryId do
    if entry[i].valid then
      if entry[i].src = f.src & entry[i].seq = f.seq then
        e := i;
        return true;
      end;
    end;
  end;
  return false;
end;

-- A request whose answer has no room in the reply queue is dropped whole: no entry is
-- opened and nothing is reserved.
procedure Admit(f: Flit);
var e: EntryId;
begin
  if replyQueue.valid then
    cover "request dropped on a full reply queue" true;
    return;
  end;

  if FindEntry(f, e) then
    assert entry[e].owner = f.msg "two messages share one entry";
    Answer(GRANT, f, OK);
    return;
  end;

  -- a refused request leaves the channel table alone
  if !FreeEntryOf(e) then
    cover "request refused on a full table" true;
    Answer(REFUSE, f, OK);
    return;
  end;

  if !enable then
    cover "request rejected on a disabled channel" true;
    Answer(REJECT, f, DISABLED);
    Notify(f.msg, DISABLED);
    return;
  end;
  if wp + PacketsOf(f.msg) > CELLS then
    cover "request rejected over the limit" true;
    Answer(REJECT, f, OVER_LIMIT);
    Notify(f.msg, OVER_LIMIT);
    return;
  end;

  cover "eager message granted on its request after all" wasEager[f.msg];
  OpenEntry(e, f);
  Answer(GRANT, f, OK);
end;

-- An eager packet is admitted at its head with the same checks as a request, and its
-- payload is kept only when the answer is a grant. Without room for the answer it is
-- dropped whole, and its sender asks again after the request timeout.
function AdmitEager(f: Flit): boolean;
var e: EntryId;
begin
  if replyQueue.valid then
    cover "eager packet dropped on a full reply queue" true;
    return false;
  end;

  -- an eager packet is sent once, and its retries are requests
  if FindEntry(f, e) then
    error "eager packet finds an open entry of its own key";
  end;

  if !FreeEntryOf(e) then
    cover "eager packet refused on a full table" true;
    Answer(REFUSE, f, OK);
    return false;
  end;

  if !enable then
    cover "eager packet rejected on a disabled channel" true;
    Answer(REJECT, f, DISABLED);
    Notify(f.msg, DISABLED);
    return false;
  end;
  if wp + PacketsOf(f.msg) > CELLS then
    cover "eager packet rejected over the limit" true;
    Answer(REJECT, f, OVER_LIMIT);
    Notify(f.msg, OVER_LIMIT);
    return false;
  end;

  OpenEntry(e, f);
  Answer(GRANT, f, OK);
  return true;
end;

function FreeSlotOf(var s: SlotId): boolean;
begin
  for i: SlotId do
    if !slot[i].valid then
      s := i;
      return true;
    end;
  end;
  return false;
end;

-- A data head with an open entry, and every eager head, waits in the FIFO for a free slot.
function HeadWaitsForSlot(v: Vc): boolean;
var e: EntryId;
    s: SlotId;
begin
  if frame[v].state != WAIT_HEAD | sliceFifo[v].count = 0 then return false; end;
  if !sliceFifo[v].flit[0].head then return false; end;
  if sliceFifo[v].flit[0].kind = EAGER then return !FreeSlotOf(s); end;
  if sliceFifo[v].flit[0].kind != DATA then return false; end;
  if !FindEntry(sliceFifo[v].flit[0], e) then return false; end;
  return !FreeSlotOf(s);
end;

-- START

-- Each run is checked with no reset, with a sender reset, and with both, so that a reset
-- cannot stand in for progress in the liveness proof of the runs without it.
ruleset plan: ResetPlan do
startstate "power-up"
begin
  resetPlan := plan;
  for m: MsgId do
    message[m].phase := NOT_POSTED;
    undefine message[m].seq;
    message[m].sent := 0;
    undefine reservation[m];
    notified[m] := false;
    timedOut[m] := false;
    lostInReset[m] := false;
    completedOk[m] := false;
    accounted[m] := false;
    wasEager[m] := false;
  end;
  for s: Sender do seqCounter[s] := 0; end;
  senderResetUsed := false;
  receiverResetUsed := false;

  for i: MeshIndex do mesh[i].valid := false; undefine mesh[i].p; end;
  for i: ReplyIndex do replies[i].valid := false; undefine replies[i].r; end;

  routerInReset := true;
  blockInReset := true;
  for v: Vc do
    routerEjCredit[v] := 0;
    routerPending[v].valid := false;
    undefine routerPending[v].p;
    routerInj[v].valid := false;
    undefine routerInj[v].r;
    injReturned[v] := 0;
    ejReturned[v] := 0;
    blockInjCredit[v] := 0;
    staging[v].count := 0;
    undefine staging[v].flit;
    head[v].valid := false;
    undefine head[v].flit;
    sliceCredit[v] := 0;
    sliceFifo[v].count := 0;
    undefine sliceFifo[v].flit;
    frame[v].state := WAIT_HEAD;
    undefine frame[v].slot;
    strayAllowed[v] := true;
  end;

  for s: SlotId do FreeSlot(s); end;
  for e: EntryId do ClearEntry(e); end;
  replyQueue.valid := false;
  undefine replyQueue.r;
  enable := false;
  wp := 0;
  for c: Cell do memory[c].valid := false; undefine memory[c].msg; undefine memory[c].index; end;
end;
end;

-- SENDERS

ruleset m: MsgId do
  rule "post"
    message[m].phase = NOT_POSTED & (Eager(m) | MeshCountOf() < MESH_SIZE) &
    (m != 1 | message[0].phase = DONE | message[0].phase = DROPPED)
  ==>
  var p: Packet;
  begin
    cover "tag reused while the earlier message's entry is open"
      m = 1 & exists e: EntryId do entry[e].valid & entry[e].owner = 0 end;
    message[m].seq := seqCounter[SenderOf(m)];
    seqCounter[SenderOf(m)] := seqCounter[SenderOf(m)] + 1;
    if Eager(m) then
      message[m].phase := EAGER_READY;
    else
      message[m].phase := REQUESTING;
      p.kind := REQUEST;
      p.src := SenderOf(m);
      p.seq := message[m].seq;
      p.msg := m;
      p.index := 0;
      p.cut := false;
      MeshAdd(p);
    end;
  end;

  -- the message stays in core memory until its answer, for a retry
  rule "inject eager packet"
    message[m].phase = EAGER_READY & MeshCountOf() < MESH_SIZE
  ==>
  var p: Packet;
  begin
    p.kind := EAGER;
    p.src := SenderOf(m);
    p.seq := message[m].seq;
    p.index := 0;
    p.msg := m;
    p.cut := false;
    MeshAdd(p);
    wasEager[m] := true;
    message[m].phase := EAGER_WAIT;
  end;

  rule "retry after refuse or request timeout"
    MeshCountOf() < MESH_SIZE &
    (message[m].phase = WAITING_RETRY |
     ((message[m].phase = REQUESTING | message[m].phase = EAGER_WAIT) & !AdmissionInFlight(m)))
  ==>
  var p: Packet;
  begin
    cover "eager packet without an answer asked for again" message[m].phase = EAGER_WAIT;
    message[m].phase := REQUESTING;
    p.kind := REQUEST;
    p.src := SenderOf(m);
    p.seq := message[m].seq;
    p.msg := m;
    p.index := 0;
    p.cut := false;
    MeshAdd(p);
  end;

  rule "inject data packet"
    message[m].phase = SENDING & MeshCountOf() < MESH_SIZE
  ==>
  var p: Packet;
  begin
    p.kind := DATA;
    p.src := SenderOf(m);
    p.seq := message[m].seq;
    p.index := message[m].sent;
    p.msg := m;
    p.cut := false;
    MeshAdd(p);
    message[m].sent := message[m].sent + 1;
    if message[m].sent = PacketsOf(m) then
      message[m].phase := DONE;
      message[m].sent := 0;
      completedOk[m] := true;
    end;
  end;

  -- A mesh reset of the sending cluster drops the message and keeps the sequence counter.
  -- Its router ends a packet that was half injected with an err tail.
  ruleset cutPacket: boolean do
  rule "sender mesh reset"
    !senderResetUsed & resetPlan != NO_RESET & SenderOf(m) = 0 &
    (message[m].phase = REQUESTING | message[m].phase = WAITING_RETRY | message[m].phase = SENDING |
     message[m].phase = EAGER_READY | message[m].phase = EAGER_WAIT) &
    (!cutPacket | ((message[m].phase = SENDING | message[m].phase = EAGER_READY) & MeshCountOf() < MESH_SIZE))
  ==>
  var p: Packet;
  begin
    senderResetUsed := true;
    if cutPacket then
      cover "eager packet cut by a sender reset" message[m].phase = EAGER_READY;
      p.kind := (message[m].phase = EAGER_READY) ? EAGER : DATA;
      p.src := SenderOf(m);
      p.seq := message[m].seq;
      p.index := message[m].sent;
      p.msg := m;
      p.cut := true;
      MeshAdd(p);
    end;
    message[m].phase := DROPPED;
    message[m].sent := 0;
  end;
  end;
end;

ruleset i: ReplyIndex do
  rule "sender takes answer"
    replies[i].valid
  ==>
  var r: Reply;
      m: MsgId;
  begin
    r := replies[i].r;
    ReplyRemove(i);
    m := r.msg;
    assert r.dst = SenderOf(m) "answer routed to the wrong sender";

    -- answers to a message dropped by the sender's reset are discarded
    if message[m].phase = DROPPED then return; end;

    assert message[m].seq = r.seq "answer for another sequence number";
    if message[m].phase = EAGER_WAIT then
      switch r.kind
        case GRANT:
          message[m].phase := DONE;
          completedOk[m] := true;
        case REFUSE:
          cover "eager packet refused and kept for a retry" true;
          message[m].phase := WAITING_RETRY;
        case REJECT:
          message[m].phase := DONE;
      end;
      return;
    end;

    assert message[m].phase = REQUESTING "answer that the sender does not expect";
    switch r.kind
      case GRANT:
        message[m].phase := SENDING;
        message[m].sent := 0;
      case REFUSE:
        message[m].phase := WAITING_RETRY;
      case REJECT:
        message[m].phase := DONE;
    end;
  end;
end;

-- ROUTER PORT OF THE RECEIVING BLOCK

ruleset v: Vc do
  ruleset i: MeshIndex do
    rule "router sends head flit"
      !routerInReset & mesh[i].valid & !routerPending[v].valid & routerEjCredit[v] > 0 &
      VcOf(mesh[i].p.msg) = v
    ==>
    var p: Packet;
        f: Flit;
    begin
      p := mesh[i].p;
      MeshRemove(i);
      routerEjCredit[v] := routerEjCredit[v] - 1;
      f.head := true;
      f.err := false;
      f.kind := p.kind;
      f.src := p.src;
      f.seq := p.seq;
      f.msg := p.msg;
      if p.kind = REQUEST then
        f.tail := true;
        undefine f.index;
      else
        f.tail := false;
        f.index := p.index;
        routerPending[v].valid := true;
        routerPending[v].p := p;
      end;
      StagingPush(v, f);
    end;
  end;

  rule "router sends tail flit"
    !routerInReset & routerPending[v].valid & routerEjCredit[v] > 0
  ==>
  var f: Flit;
  begin
    routerEjCredit[v] := routerEjCredit[v] - 1;
    f.head := false;
    f.tail := true;
    f.err := routerPending[v].p.cut;
    undefine f.kind;
    undefine f.src;
    undefine f.seq;
    f.index := routerPending[v].p.index;
    f.msg := routerPending[v].p.msg;
    routerPending[v].valid := false;
    undefine routerPending[v].p;
    StagingPush(v, f);
  end;

  rule "router forwards answer"
    !routerInReset & routerInj[v].valid & !replies[REPLY_MESH_SIZE-1].valid
  ==>
  begin
    ReplyAdd(routerInj[v].r);
    routerInj[v].valid := false;
    undefine routerInj[v].r;
    if !blockInReset then
      blockInjCredit[v] := blockInjCredit[v] + 1;
    end;
  end;

  -- credit start-up: both ends leave reset within 16 cycles of each other and wait 32
  -- cycles before the first pulse, so a pulse never meets an end still in reset
  rule "block returns start-up eject credit"
    !blockInReset & !routerInReset & ejReturned[v] < EJ_DEPTH
  ==>
  begin
    ejReturned[v] := ejReturned[v] + 1;
    if !routerInReset then
      routerEjCredit[v] := routerEjCredit[v] + 1;
    end;
  end;

  rule "router returns start-up inject credit"
    !routerInReset & !blockInReset & injReturned[v] < RT_DEPTH
  ==>
  begin
    injReturned[v] := injReturned[v] + 1;
    if !blockInReset then
      blockInjCredit[v] := blockInjCredit[v] + 1;
    end;
  end;

  -- TOP

  -- the head slot is refilled from the FIFO in the cycle that its flit is steered
  rule "top steers flit to slice"
    !blockInReset & head[v].valid & sliceCredit[v] > 0
  ==>
  begin
    assert sliceFifo[v].count < FLIT_DEPTH "slice FIFO overflow";
    sliceFifo[v].flit[sliceFifo[v].count] := head[v].flit;
    sliceFifo[v].count := sliceFifo[v].count + 1;
    sliceCredit[v] := sliceCredit[v] - 1;
    head[v].valid := false;
    undefine head[v].flit;
    if staging[v].count > 0 then
      HeadLoad(v, staging[v].flit[0]);
      StagingPop(v);
    end;
  end;

  rule "answer enters router"
    !blockInReset & replyQueue.valid & VcOf(replyQueue.r.msg) = v & blockInjCredit[v] > 0
  ==>
  begin
    blockInjCredit[v] := blockInjCredit[v] - 1;
    assert !routerInReset "block sent a flit into a router in reset";
    assert !routerInj[v].valid "router inject buffer overflow";
    routerInj[v].valid := true;
    routerInj[v].r := replyQueue.r;
    replyQueue.valid := false;
    undefine replyQueue.r;
  end;

  -- RECEIVE ENGINE

  rule "receive engine takes flit"
    !blockInReset & sliceFifo[v].count > 0 & !HeadWaitsForSlot(v)
  ==>
  var f: Flit;
      e: EntryId;
      s: SlotId;
  begin
    f := sliceFifo[v].flit[0];
    switch frame[v].state
      case WAIT_HEAD:
        if !f.head then
          assert strayAllowed[v] "payload flit without a head";
          cover "stray flit discarded after a reset" true;
          SlicePop(v);
          return;
        end;
        strayAllowed[v] := false;
        if f.kind = REQUEST then
          Admit(f);
          SlicePop(v);
          return;
        end;
        if f.kind = EAGER then
          assert FreeSlotOf(s) "no free slot";
          if !AdmitEager(f) then
            frame[v].state := DISCARD;
            SlicePop(v);
            return;
          end;
        end;
        if !FindEntry(f, e) then
          assert timedOut[f.msg] | lostInReset[f.msg] "data packet of a live message has no entry";
          cover "late packet of a timed-out message discarded" !EARLY_TIMEOUT | timedOut[f.msg];
          cover "packet of a message lost in a receiver reset discarded" lostInReset[f.msg];
          frame[v].state := DISCARD;
          SlicePop(v);
          return;
        end;
        assert entry[e].owner = f.msg "packet taken by another message's entry";
        assert FreeSlotOf(s) "no free slot";
        slot[s].valid := true;
        slot[s].full := false;
        slot[s].entry := e;
        slot[s].index := f.index;
        frame[v].state := IN_PACKET;
        frame[v].slot := s;
        SlicePop(v);

      case IN_PACKET:
        assert !f.head "head cuts a packet short";
        s := frame[v].slot;
        e := slot[s].entry;
        frame[v].state := WAIT_HEAD;
        undefine frame[v].slot;
        SlicePop(v);
        if f.err then
          cover "err tail counted for its entry" true;
          FreeSlot(s);
          entry[e].err := true;
          PacketDone(e);
        else
          slot[s].full := true;
          slot[s].payloadMsg := f.msg;
          slot[s].payloadIndex := f.index;
        end;

      case DISCARD:
        assert !f.head "head cuts a discarded packet short";
        frame[v].state := WAIT_HEAD;
        SlicePop(v);
    end;
  end;
end;

-- DRAIN AND TIMEOUT

ruleset s: SlotId do
  rule "packet drains to core memory"
    !blockInReset & slot[s].valid & slot[s].full
  ==>
  var e: EntryId;
      c: Cell;
      m: MsgId;
  begin
    e := slot[s].entry;
    c := entry[e].base + slot[s].index;
    m := slot[s].payloadMsg;
    assert m = entry[e].owner "payload written into another message's space";
    assert c = reservation[m] + slot[s].payloadIndex "payload written at the wrong offset";
    assert !memory[c].valid "payload overwrites earlier data";
    cover "second packet written before the first" slot[s].index = 1 & !memory[entry[e].base].valid;
    memory[c].valid := true;
    memory[c].msg := m;
    memory[c].index := slot[s].payloadIndex;
    FreeSlot(s);
    PacketDone(e);
  end;
end;

ruleset e: EntryId do
  rule "entry times out"
    !blockInReset & entry[e].valid & !EntryBusy(e) &
    (EARLY_TIMEOUT |
     (!DataInFlight(entry[e].owner) &
      (message[entry[e].owner].phase = DONE | message[entry[e].owner].phase = DROPPED)))
  ==>
  var m: MsgId;
  begin
    m := entry[e].owner;
    cover "entry times out with a packet still in flight" !EARLY_TIMEOUT | DataInFlight(m);
    timedOut[m] := true;
    Notify(m, TIMEOUT);
    ClearEntry(e);
  end;
end;

-- RECEIVING CLUSTER

-- after a receiver reset the channel stays disabled, so later requests are rejected
rule "software enables channel"
  !blockInReset & !enable & !receiverResetUsed
==>
begin
  enable := true;
end;

-- The mesh reset of the receiving cluster also resets the router's link logic. The router
-- ends a packet that it was sending with an err tail after the reset.
rule "receiver mesh reset"
  !receiverResetUsed & resetPlan = BOTH_RESETS & !blockInReset & !routerInReset
==>
begin
  receiverResetUsed := true;
  cover "receiver reset in the middle of a packet" exists v: Vc do routerPending[v].valid end;
  blockInReset := true;
  routerInReset := true;
  for e: EntryId do
    if entry[e].valid then
      lostInReset[entry[e].owner] := true;
      accounted[entry[e].owner] := true;
      ClearEntry(e);
    end;
  end;
  for s: SlotId do FreeSlot(s); end;
  for m: MsgId do
    notified[m] := false;
  end;
  for v: Vc do
    routerEjCredit[v] := 0;
    if routerPending[v].valid then
      routerPending[v].p.cut := true;
    end;
    routerInj[v].valid := false;
    undefine routerInj[v].r;
    injReturned[v] := 0;
    ejReturned[v] := 0;
    blockInjCredit[v] := 0;
    staging[v].count := 0;
    undefine staging[v].flit;
    head[v].valid := false;
    undefine head[v].flit;
    sliceCredit[v] := 0;
    sliceFifo[v].count := 0;
    undefine sliceFifo[v].flit;
    frame[v].state := WAIT_HEAD;
    undefine frame[v].slot;
    strayAllowed[v] := true;
  end;
  replyQueue.valid := false;
  undefine replyQueue.r;
  enable := false;
end;

rule "block reset ends"
  blockInReset
==>
begin
  cover "block leaves reset after the router" !routerInReset;
  blockInReset := false;
  for v: Vc do sliceCredit[v] := FLIT_DEPTH; end;
end;

rule "router reset ends"
  routerInReset
==>
begin
  cover "router leaves reset after the block" !blockInReset;
  routerInReset := false;
end;

rule "all traffic finished"
  Quiescent()
==>
begin
end;

-- PROPERTIES

ruleset v: Vc do
  invariant "eject credits are conserved"
    routerInReset | routerEjCredit[v] + staging[v].count = ejReturned[v];

  invariant "staging FIFO within EJ_DEPTH"
    staging[v].count <= EJ_DEPTH;

  invariant "inject credits are conserved"
    blockInReset | blockInjCredit[v] + (routerInj[v].valid ? 1 : 0) = injReturned[v];

  invariant "slice credits are conserved"
    blockInReset | sliceCredit[v] + sliceFifo[v].count = FLIT_DEPTH;
end;

ruleset a: EntryId; b: EntryId do
  invariant "one entry per message"
    a = b | !entry[a].valid | !entry[b].valid |
    !(entry[a].src = entry[b].src & entry[a].seq = entry[b].seq);
end;

ruleset a: SlotId do
  invariant "a slot belongs to an open entry"
    !slot[a].valid | entry[slot[a].entry].valid;
end;

-- A send completion with status 0 tells the core that it may reuse the buffer, so by then
-- the receiver must have the message or have lost it in its own reset.
ruleset m: MsgId do
  invariant "message completed as sent never reached its receiver"
    !Quiescent() | !completedOk[m] | accounted[m];
end;

cover "data head waits for a slot" exists v: Vc do HeadWaitsForSlot(v) end;
cover "staging FIFO full behind a waiting head"
  exists v: Vc do head[v].valid & staging[v].count = EJ_DEPTH & sliceCredit[v] = 0 end;
cover "both entries open" forall e: EntryId do entry[e].valid end;
cover "eager packet and a granted message hold both entries"
  exists a: EntryId do entry[a].valid & entry[a].owner = 2 end &
  exists b: EntryId do entry[b].valid & entry[b].owner != 2 end;

-- The liveness proof is run with late timeouts only, because it takes too long on the
-- larger state space of early ones. That run also covers every reset.
liveness "every message finishes and every VC drains"
  EARLY_TIMEOUT | Quiescent();
