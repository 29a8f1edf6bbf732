-- Two senders post two messages each, both at once in their admission windows, to one
-- channel of a receiver whose message table has one entry. Messages 0, 1 and 2 are of two
-- 64-byte packets and ask first; message 3, sender 1's second, is of one packet and goes out
-- eagerly. A sender reads the data from core memory into a staging buffer of two packets,
-- from which packets leave in order. The mesh delivers packets in any order and the receiver
-- takes each one whole.

const
  SENDERS: 2;
  WINDOW: 2;                          -- messages per sender, all in its admission window
  MESSAGES: 4;
  PACKETS: 2;                         -- longest message
  ENTRIES: 1;
  STAGE: 2;                           -- staging buffer, in packets
  FETCH: 2;                           -- packets read from core memory and not yet staged
  CELLS: 8;                           -- room for every message: no reject over the limit
  MESH_SIZE: 3;                       -- a full mesh holds the senders back
  REPLY_MESH_SIZE: 2;                 -- a full answer path holds the receiver's admission back

  -- SENDER_RULE values. With READ_AHEAD every message is read in descriptor order before its
  -- answer, and a staged packet of a message without a grant is dropped, with the rest of its
  -- data, while a granted message of its sender has data to send. DESCRIPTOR_ORDER is the same
  -- rule without the drop. With READ_AFTER_GRANT a message that asks first is read only after
  -- its grant.
  READ_AHEAD: 0;
  READ_AFTER_GRANT: 1;
  DESCRIPTOR_ORDER: 2;

  SENDER_RULE: READ_AHEAD;

type
  Sender: 0..SENDERS-1;
  MsgId: 0..MESSAGES-1;
  PacketIndex: 0..PACKETS-1;
  PacketCount: 0..PACKETS;
  EntryId: 0..ENTRIES-1;
  Cell: 0..CELLS-1;
  CellCount: 0..CELLS;
  StageIndex: 0..STAGE-1;
  StageCount: 0..STAGE;
  FetchIndex: 0..FETCH-1;
  FetchCount: 0..FETCH;
  MeshIndex: 0..MESH_SIZE-1;
  MeshCount: 0..MESH_SIZE;
  ReplyIndex: 0..REPLY_MESH_SIZE-1;

  Kind: enum { REQUEST, DATA, EAGER, GRANT, REFUSE };
  Status: enum { NONE, OK, TIMEOUT };
  -- EAGER_READY: posted eagerly, packet not yet sent; EAGER_WAIT: eager packet sent, no answer
  -- yet; SENT: every packet is in the mesh and the message needs no answer any more;
  -- RETIRED: the send completion is posted
  Phase: enum { NOT_POSTED, EAGER_READY, EAGER_WAIT, REQUESTING, WAITING_RETRY, GRANTED, SENT, RETIRED };

  Packet: record
    kind: Kind;
    msg: MsgId;
    index: PacketIndex;
  end;

  Reply: record
    kind: Kind;
    msg: MsgId;
  end;

  Staged: record
    msg: MsgId;
    index: PacketIndex;
  end;

  Fetched: record
    msg: MsgId;
    index: PacketIndex;
    discard: boolean;                 -- its message was dropped after the read was issued
  end;

var
  -- SENDERS
  message: array [MsgId] of record
    phase: Phase;
    read: PacketCount;                -- packets whose read from core memory was issued
    sent: PacketCount;                -- packets that left the staging buffer for the mesh
    refused: boolean;                 -- model only: refused at least once
    reread: boolean;                  -- to be read again after its grant: refused eager, or dropped
    dropped: boolean;                 -- model only: dropped from the staging buffer
  end;
  fetch: array [Sender] of record count: FetchCount; p: array [FetchIndex] of Fetched; end;
  stage: array [Sender] of record count: StageCount; p: array [StageIndex] of Staged; end;

  -- MESH
  mesh: array [MeshIndex] of record valid: boolean; p: Packet; end;
  replies: array [ReplyIndex] of record valid: boolean; r: Reply; end;

  -- RECEIVER
  entry: array [EntryId] of record
    valid: boolean;
    owner: MsgId;
    base: Cell;
    missing: PacketCount;
  end;
  wp: CellCount;

  -- CORE MEMORY AND OBSERVATIONS, MODEL ONLY
  memory: array [Cell] of record valid: boolean; msg: MsgId; index: PacketIndex; end;
  reservation: array [MsgId] of Cell;
  notified: array [MsgId] of Status;

-- MESSAGE PROPERTIES

function SenderOf(m: MsgId): Sender;
begin
  return m / WINDOW;
end;

-- the message of sender s in place w of its window, in descriptor order
function MsgOf(s: Sender; w: 0..WINDOW-1): MsgId;
begin
  return s * WINDOW + w;
end;

function PacketsOf(m: MsgId): PacketCount;
begin
  if m = 3 then return 1; else return PACKETS; end;
end;

function Eager(m: MsgId): boolean;
begin
  return PacketsOf(m) = 1;
end;

function Granted(m: MsgId): boolean;
begin
  return message[m].phase = GRANTED;
end;

-- a staged packet of the message may leave without waiting for an answer
function MayLeave(m: MsgId): boolean;
begin
  return message[m].phase = GRANTED | message[m].phase = EAGER_READY;
end;

function Posted(m: MsgId): boolean;
begin
  return message[m].phase != NOT_POSTED;
end;

-- BAGS

function PacketCode(p: Packet): 0..255;
begin
  if p.kind = REQUEST then return p.msg * 4; end;
  if p.kind = EAGER then return p.msg * 4 + 3; end;
  return p.msg * 4 + 1 + p.index;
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

procedure MeshAdd(kind: Kind; m: MsgId; index: PacketIndex);
begin
  assert MeshCountOf() < MESH_SIZE "mesh model too small";
  mesh[MESH_SIZE-1].valid := true;
  mesh[MESH_SIZE-1].p.kind := kind;
  mesh[MESH_SIZE-1].p.msg := m;
  mesh[MESH_SIZE-1].p.index := index;
  SortMesh();
end;

procedure MeshRemove(i: MeshIndex);
begin
  mesh[i].valid := false;
  undefine mesh[i].p;
  SortMesh();
end;

function ReplyCode(r: Reply): 0..255;
begin
  return r.msg * 2 + (r.kind = REFUSE ? 1 : 0);
end;

procedure ReplyAdd(kind: Kind; m: MsgId);
var held: Reply;
begin
  assert !replies[REPLY_MESH_SIZE-1].valid "reply mesh model too small";
  replies[REPLY_MESH_SIZE-1].valid := true;
  replies[REPLY_MESH_SIZE-1].r.kind := kind;
  replies[REPLY_MESH_SIZE-1].r.msg := m;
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

-- WHERE PACKETS ARE

function DataInFlight(m: MsgId): boolean;
begin
  for i: MeshIndex do
    if mesh[i].valid then
      if mesh[i].p.kind != REQUEST & mesh[i].p.msg = m then return true; end;
    end;
  end;
  return false;
end;

-- The message whose next packet the sender reads from core memory, or MESSAGES for none. A
-- message is read whole once its first read is issued. Between messages, READ_AFTER_GRANT
-- takes the oldest message whose data may leave. The other rules take the oldest granted
-- message that waits to be read again, and otherwise the next message in descriptor order.
function NextRead(s: Sender): 0..MESSAGES;
var m: MsgId;
begin
  for w: 0..WINDOW-1 do
    m := MsgOf(s, w);
    if message[m].read > 0 & message[m].read < PacketsOf(m) then return m; end;
  end;

  if SENDER_RULE = READ_AFTER_GRANT then
    for w: 0..WINDOW-1 do
      m := MsgOf(s, w);
      if MayLeave(m) & message[m].read < PacketsOf(m) then return m; end;
    end;
    return MESSAGES;
  end;

  for w: 0..WINDOW-1 do
    m := MsgOf(s, w);
    if message[m].reread & Granted(m) & message[m].read < PacketsOf(m) then return m; end;
  end;

  for w: 0..WINDOW-1 do
    m := MsgOf(s, w);
    if !message[m].reread & message[m].read < PacketsOf(m) then
      if !Posted(m) then return MESSAGES; end;
      return m;
    end;
  end;
  return MESSAGES;
end;

-- Every granted message has data still to send, since it becomes SENT with its last packet.
function HasGranted(s: Sender): boolean;
begin
  return exists w: 0..WINDOW-1 do Granted(MsgOf(s, w)) end;
end;

function FrontWaits(s: Sender): boolean;
begin
  return stage[s].count > 0 & !MayLeave(stage[s].p[0].msg);
end;

function DropAllowed(s: Sender): boolean;
begin
  return SENDER_RULE = READ_AHEAD & FrontWaits(s) & HasGranted(s);
end;

-- The sender's data for message m leaves only after another message of its sender is
-- granted: a packet that waits for its grant heads the staging buffer, m's data is behind
-- it, and the staged packet may not be dropped.
function WaitsForAnotherGrant(m: MsgId): boolean;
var s: Sender;
begin
  s := SenderOf(m);
  return Granted(m) & FrontWaits(s) & !DropAllowed(s);
end;

-- No entry can close but by a timeout: every entry is held by a message with no packet in
-- the network whose data waits for another grant, and no grant can be given before an entry
-- frees. (A message whose grant is still on its way holds an entry and is not yet granted
-- at its sender, so the table is not stuck while such an answer is in flight.)
function TableStuck(): boolean;
begin
  for e: EntryId do
    if !entry[e].valid then return false; end;
    if DataInFlight(entry[e].owner) | !WaitsForAnotherGrant(entry[e].owner) then return false; end;
  end;
  return true;
end;

function Quiescent(): boolean;
begin
  for m: MsgId do
    if message[m].phase != RETIRED then return false; end;
  end;
  for i: MeshIndex do
    if mesh[i].valid then return false; end;
  end;
  for i: ReplyIndex do
    if replies[i].valid then return false; end;
  end;
  for e: EntryId do
    if entry[e].valid then return false; end;
  end;
  for s: Sender do
    if fetch[s].count > 0 | stage[s].count > 0 then return false; end;
  end;
  return true;
end;

-- RECEIVER ACTIONS

procedure Notify(m: MsgId; status: Status);
begin
  assert notified[m] = NONE "second notification for one message";
  notified[m] := status;
end;

procedure ClearEntry(e: EntryId);
begin
  entry[e].valid := false;
  undefine entry[e].owner;
  undefine entry[e].base;
  undefine entry[e].missing;
end;

function FindEntry(m: MsgId; var e: EntryId): boolean;
begin
  for i: EntryId do
    if entry[i].valid then
      if entry[i].owner = m then
        e := i;
        return true;
      end;
    end;
  end;
  return false;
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

procedure Write(m: MsgId; index: PacketIndex);
var e: EntryId;
    c: Cell;
begin
  if !FindEntry(m, e) then
    assert notified[m] = TIMEOUT "data packet of a live message has no entry";
    return;
  end;
  c := entry[e].base + index;
  assert c = reservation[m] + index "payload written at the wrong offset";
  assert !memory[c].valid "payload overwrites earlier data";
  memory[c].valid := true;
  memory[c].msg := m;
  memory[c].index := index;
  entry[e].missing := entry[e].missing - 1;
  if entry[e].missing = 0 then
    for i: PacketIndex do
      if i < PacketsOf(m) then
        assert memory[entry[e].base + i].valid "notification before the data was written";
      end;
    end;
    Notify(m, OK);
    ClearEntry(e);
  end;
end;

-- A request, or an eager packet, which carries its own data. A refused eager packet's data
-- is dropped.
procedure Admit(kind: Kind; m: MsgId);
var e: EntryId;
begin
  assert !FindEntry(m, e) "request of a message whose entry is open";
  if !FreeEntryOf(e) then
    cover "eager packet refused on a full table" kind = EAGER;
    cover "request refused on a full table" true;
    cover "both senders refused while every entry is held"
      exists o: MsgId do SenderOf(o) != SenderOf(m) & message[o].phase = WAITING_RETRY end;
    message[m].refused := true;
    ReplyAdd(REFUSE, m);
    return;
  end;
  assert wp + PacketsOf(m) <= CELLS "channel model too small";
  cover "refused eager message granted on its request" message[m].reread;
  entry[e].valid := true;
  entry[e].owner := m;
  entry[e].base := wp;
  entry[e].missing := PacketsOf(m);
  reservation[m] := wp;
  wp := wp + PacketsOf(m);
  ReplyAdd(GRANT, m);
  if kind = EAGER then
    Write(m, 0);
  end;
end;

-- START

startstate "power-up"
begin
  for m: MsgId do
    message[m].phase := NOT_POSTED;
    message[m].read := 0;
    message[m].sent := 0;
    message[m].refused := false;
    message[m].reread := false;
    message[m].dropped := false;
    undefine reservation[m];
    notified[m] := NONE;
  end;
  for s: Sender do
    fetch[s].count := 0;
    undefine fetch[s].p;
    stage[s].count := 0;
    undefine stage[s].p;
  end;
  for i: MeshIndex do mesh[i].valid := false; undefine mesh[i].p; end;
  for i: ReplyIndex do replies[i].valid := false; undefine replies[i].r; end;
  for e: EntryId do ClearEntry(e); end;
  wp := 0;
  for c: Cell do memory[c].valid := false; undefine memory[c].msg; undefine memory[c].index; end;
end;

-- SENDERS

ruleset m: MsgId do
  -- descriptors enter the window in order, and each one that is not eager asks at once
  rule "post"
    message[m].phase = NOT_POSTED & (Eager(m) | MeshCountOf() < MESH_SIZE) &
    (m % WINDOW = 0 | Posted(m - 1))
  ==>
  begin
    if Eager(m) then
      message[m].phase := EAGER_READY;
    else
      message[m].phase := REQUESTING;
      MeshAdd(REQUEST, m, 0);
    end;
  end;

  rule "retry after refuse"
    message[m].phase = WAITING_RETRY & MeshCountOf() < MESH_SIZE
  ==>
  begin
    message[m].phase := REQUESTING;
    MeshAdd(REQUEST, m, 0);
  end;
end;

ruleset s: Sender do
  rule "sender issues a read to core memory"
    fetch[s].count < FETCH & NextRead(s) != MESSAGES
  ==>
  var m: MsgId;
  begin
    m := NextRead(s);
    cover "dropped message read again after its grant" message[m].dropped;
    fetch[s].p[fetch[s].count].msg := m;
    fetch[s].p[fetch[s].count].index := message[m].read;
    fetch[s].p[fetch[s].count].discard := false;
    fetch[s].count := fetch[s].count + 1;
    message[m].read := message[m].read + 1;
  end;

  -- read data returns in order, and waits in the read response buffer for room in the
  -- staging buffer
  rule "read data enters the staging buffer"
    fetch[s].count > 0 & (fetch[s].p[0].discard | stage[s].count < STAGE)
  ==>
  var f: Fetched;
  begin
    f := fetch[s].p[0];
    for i: FetchIndex do
      if i < FETCH - 1 then fetch[s].p[i] := fetch[s].p[i+1]; end;
    end;
    undefine fetch[s].p[FETCH-1];
    fetch[s].count := fetch[s].count - 1;

    cover "dropped message's read data discarded" f.discard;
    if !f.discard then
      assert !message[f.msg].reread | Granted(f.msg) "data of a dropped message staged before its grant";
      stage[s].p[stage[s].count].msg := f.msg;
      stage[s].p[stage[s].count].index := f.index;
      stage[s].count := stage[s].count + 1;
    end;
  end;

  -- A staged packet whose message has no grant heads the buffer while a granted message
  -- waits behind it. Drop the message's staged packets and data still on its way, and read
  -- it again after its grant, so that the granted message can free its entry.
  rule "sender drops a message that waits for its grant"
    DropAllowed(s)
  ==>
  var m: MsgId;
      kept: StageCount;
  begin
    m := stage[s].p[0].msg;
    assert !message[m].dropped "message dropped twice";
    cover "drop with the message's request unanswered" message[m].phase = REQUESTING;
    cover "drop of a refused message" message[m].phase = WAITING_RETRY;
    cover "drop with a read of the message in flight"
      exists i: FetchIndex do i < fetch[s].count & fetch[s].p[i].msg = m end;
    cover "drop with a granted message's read in flight behind"
      exists i: FetchIndex do i < fetch[s].count & Granted(fetch[s].p[i].msg) end;

    kept := 0;
    for i: StageIndex do
      if i < stage[s].count then
        if stage[s].p[i].msg != m then
          stage[s].p[kept] := stage[s].p[i];
          kept := kept + 1;
        end;
      end;
    end;
    for i: StageIndex do
      if i >= kept then undefine stage[s].p[i]; end;
    end;
    stage[s].count := kept;

    for i: FetchIndex do
      if i < fetch[s].count then
        if fetch[s].p[i].msg = m then fetch[s].p[i].discard := true; end;
      end;
    end;

    message[m].read := 0;
    message[m].reread := true;
    message[m].dropped := true;
  end;

  -- the staging buffer sends in order, and a packet leaves only once its message is granted,
  -- or at once if eager
  rule "sender injects a packet"
    stage[s].count > 0 & MeshCountOf() < MESH_SIZE & MayLeave(stage[s].p[0].msg)
  ==>
  var m: MsgId;
  begin
    m := stage[s].p[0].msg;
    assert stage[s].p[0].index = message[m].sent "packets of a message out of order";
    cover "later message sent while an earlier one of its sender waits for a grant"
      Granted(m) & m % WINDOW != 0 &
      (message[m-1].phase = REQUESTING | message[m-1].phase = WAITING_RETRY);
    cover "refused eager message sent again as a data packet" message[m].reread;
    if Granted(m) then
      MeshAdd(DATA, m, stage[s].p[0].index);
    else
      MeshAdd(EAGER, m, 0);
    end;
    for i: StageIndex do
      if i < STAGE - 1 then stage[s].p[i] := stage[s].p[i+1]; end;
    end;
    undefine stage[s].p[STAGE-1];
    stage[s].count := stage[s].count - 1;
    message[m].sent := message[m].sent + 1;
    if message[m].phase = EAGER_READY then
      message[m].phase := EAGER_WAIT;
    elsif message[m].sent = PacketsOf(m) then
      message[m].phase := SENT;
    end;
  end;

  -- a slot retires in descriptor order, with status 0 once all its packets are sent
  ruleset w: 0..WINDOW-1 do
    rule "send completion"
      message[MsgOf(s, w)].phase = SENT & (w = 0 | message[MsgOf(s, w) - 1].phase = RETIRED)
    ==>
    begin
      message[MsgOf(s, w)].phase := RETIRED;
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
    if message[m].phase = EAGER_WAIT then
      switch r.kind
        case GRANT:
          message[m].phase := SENT;
        case REFUSE:
          -- asked for again with a request, and read again after that grant
          message[m].phase := WAITING_RETRY;
          message[m].reread := true;
          message[m].read := 0;
          message[m].sent := 0;
      end;
      return;
    end;
    assert message[m].phase = REQUESTING "answer that the sender does not expect";
    switch r.kind
      case GRANT:
        cover "later message granted while an earlier one of its sender is refused"
          m % WINDOW != 0 & message[m-1].refused &
          (message[m-1].phase = REQUESTING | message[m-1].phase = WAITING_RETRY);
        message[m].phase := GRANTED;
      case REFUSE:
        message[m].phase := WAITING_RETRY;
    end;
  end;
end;

-- RECEIVER

-- The receiver takes any packet in the mesh, in any order. An answer needs room on the way
-- back.
ruleset i: MeshIndex do
  rule "receiver takes packet"
    mesh[i].valid & (mesh[i].p.kind = DATA | !replies[REPLY_MESH_SIZE-1].valid)
  ==>
  var p: Packet;
  begin
    p := mesh[i].p;
    MeshRemove(i);
    if p.kind != DATA then
      Admit(p.kind, p.msg);
    else
      Write(p.msg, p.index);
    end;
  end;
end;

-- MSG_TIMEOUT is longer than any packet takes to arrive, so the entry timeout fires only
-- once no packet of the message is in the network and the sender will send no more of it
-- within any bound: it has sent it all, or the table is stuck.
ruleset e: EntryId do
  rule "entry times out"
    entry[e].valid & !DataInFlight(entry[e].owner) &
    (message[entry[e].owner].phase = SENT | message[entry[e].owner].phase = RETIRED |
     TableStuck())
  ==>
  begin
    Notify(entry[e].owner, TIMEOUT);
    ClearEntry(e);
  end;
end;

rule "all traffic finished"
  Quiescent()
==>
begin
end;

-- PROPERTIES

-- A full table must neither stop a VC nor lose a message. A message that the receiver
-- notified with status 3 and whose sender completed it with status 0 is lost: its data is
-- discarded while the sender's core takes it as delivered.
ruleset m: MsgId do
  invariant "message completed with status 0 was lost by the entry timeout"
    !(notified[m] = TIMEOUT & message[m].phase = RETIRED);

  invariant "every message written and notified with status 0"
    !Quiescent() |
    (notified[m] = OK &
     forall i: PacketIndex do
       i >= PacketsOf(m) |
       (memory[reservation[m] + i].valid & memory[reservation[m] + i].msg = m &
        memory[reservation[m] + i].index = i)
     end);
end;

ruleset s: Sender do
  invariant "send completions in descriptor order"
    forall w: 0..WINDOW-1 do
      w = 0 | message[MsgOf(s, w)].phase != RETIRED | message[MsgOf(s, w) - 1].phase = RETIRED
    end;

  invariant "staging buffer holds nothing that waits for an answer"
    SENDER_RULE != READ_AFTER_GRANT |
    (forall i: StageIndex do i >= stage[s].count | MayLeave(stage[s].p[i].msg) end &
     forall i: FetchIndex do i >= fetch[s].count | MayLeave(fetch[s].p[i].msg) end);
end;

cover "every entry held by a message whose earlier sibling is refused"
  forall e: EntryId do
    entry[e].valid & entry[e].owner % WINDOW != 0 & message[entry[e].owner - 1].refused &
    (message[entry[e].owner - 1].phase = REQUESTING | message[entry[e].owner - 1].phase = WAITING_RETRY)
  end;

cover "eager message held behind data that waits for a grant"
  exists m: MsgId do Eager(m) & message[m].phase = EAGER_READY & FrontWaits(SenderOf(m)) end;

-- No deadlock: from every state all messages can still finish, notified and completed.
liveness "every message finishes and the network drains"
  Quiescent();
