-- Admission window model. Two senders post two messages each, both at once in their
-- admission windows, to one channel of a receiver whose message table has one entry.
-- Messages 0, 1 and 2 are of two 64-byte packets and ask first; message 3, sender 1's
-- second, is of one packet and goes out eagerly. A sender reads the data from core memory
-- into a staging buffer of two packets, from which packets leave in order.
--
-- READ_AFTER_GRANT selects the sender's rule for its data:
--   true:  a message that asks first is read only after its grant. The reader takes the
--          oldest message that may leave: a granted one, or an eager one not yet sent. The
--          staging buffer holds nothing that waits for an answer (the design);
--   false: data is read before the grant, in descriptor order, and a staged packet leaves
--          only once its own message is granted, or at once if eager (the rule before it).
-- With either rule, a refused eager message asks with a request and is read again after
-- that grant, as an ordinary data packet.
--
-- The eject path, slots, reply queue, request timeout, resets, channel commands and rejects
-- are those of message.m and message_eager.m and are left out here: the mesh delivers packets
-- in any order and the receiver takes each one whole.

const
  SENDERS: 2;
  WINDOW: 2;                          -- messages per sender, all in its admission window
  MESSAGES: 4;
  PACKETS: 2;                         -- longest message
  ENTRIES: 1;
  STAGE: 2;                           -- staging buffer, in packets
  CELLS: 8;                           -- room for every message: no reject over the limit
  MESH_SIZE: 3;                       -- a full mesh holds the senders back
  REPLY_MESH_SIZE: 2;                 -- a full answer path holds the receiver's admission back

  READ_AFTER_GRANT: true;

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

var
  -- SENDERS
  message: array [MsgId] of record
    phase: Phase;
    read: PacketCount;                -- packets read from core memory into the staging buffer
    sent: PacketCount;                -- packets that left the staging buffer for the mesh
    refused: boolean;                 -- model only: refused at least once
    reread: boolean;                  -- eager message refused, to be read again after a grant
  end;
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

-- The message that the sender reads from core memory next, or MESSAGES for none. With the
-- new rule it is the oldest message whose data may leave: granted, or eager and not yet
-- sent. With the old rule it is a pending re-read of a refused eager message once granted,
-- and otherwise the oldest posted message whose data is not all read, granted or not
-- (a refused eager message waits for its grant).
function NextRead(s: Sender): 0..MESSAGES;
var m: MsgId;
begin
  if !READ_AFTER_GRANT then
    for w: 0..WINDOW-1 do
      m := MsgOf(s, w);
      if message[m].reread & Granted(m) & message[m].read < PacketsOf(m) then return m; end;
    end;
  end;
  for w: 0..WINDOW-1 do
    m := MsgOf(s, w);
    if message[m].read < PacketsOf(m) then
      if READ_AFTER_GRANT then
        if MayLeave(m) then return m; end;
      elsif !message[m].reread then
        -- descriptor order: a later message is read only after this one
        if !Posted(m) then return MESSAGES; end;
        return m;
      end;
    end;
  end;
  return MESSAGES;
end;

-- The sender's data for message m leaves only after another message of its sender is
-- granted: a packet that waits for its grant heads the staging buffer, and m's data is
-- behind it.
function WaitsForAnotherGrant(m: MsgId): boolean;
var s: Sender;
begin
  s := SenderOf(m);
  if !Granted(m) then return false; end;
  if stage[s].count = 0 then return false; end;
  return !MayLeave(stage[s].p[0].msg);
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
    undefine reservation[m];
    notified[m] := NONE;
  end;
  for s: Sender do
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
  rule "sender reads a packet from core memory"
    stage[s].count < STAGE & NextRead(s) != MESSAGES
  ==>
  var m: MsgId;
  begin
    m := NextRead(s);
    stage[s].p[stage[s].count].msg := m;
    stage[s].p[stage[s].count].index := message[m].read;
    stage[s].count := stage[s].count + 1;
    message[m].read := message[m].read + 1;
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
    cover "eager packet sent while an earlier message waits for a grant"
      !Granted(m) & m % WINDOW != 0 &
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
    !READ_AFTER_GRANT |
    forall i: StageIndex do i >= stage[s].count | MayLeave(stage[s].p[i].msg) end;
end;

cover "every entry held by a message whose earlier sibling is refused"
  forall e: EntryId do
    entry[e].valid & entry[e].owner % WINDOW != 0 & message[entry[e].owner - 1].refused &
    (message[entry[e].owner - 1].phase = REQUESTING | message[entry[e].owner - 1].phase = WAITING_RETRY)
  end;

-- No deadlock: from every state all messages can still finish, notified and completed.
liveness "every message finishes and the network drains"
  Quiescent();
