-- One rule firing is one clock cycle. READ presents the channel index to the single-port
-- table, MODIFY takes the entry from the table's output, or a header from the write-back
-- bypass, and computes the new entry, and WRITE writes it back. A write in WRITE blocks a
-- read in the same cycle, so nothing enters READ while the operation in MODIFY will write.
-- The enable bit lives in flops beside the table and travels with the entry. Operations
-- pass MODIFY in the order in which they entered READ, so MODIFY keeps the serial
-- reference.

const
  CHANNELS: 2;
  MAX_SIZE: 2;
  WAIT_LIMIT: 4;

type
  Channel: 0..CHANNELS-1;
  Offset: 0..MAX_SIZE;
  Size: 1..MAX_SIZE;
  WaitCount: 0..WAIT_LIMIT;

  OpKind: enum { HEADER, CMD_READ, CMD_WRITE, CMD_SET_SIZE, CMD_DISABLE };

  Entry: record
    enable: boolean;
    size: Offset;
    wp: Offset;
  end;

  Op: record
    kind: OpKind;
    channel: Channel;
    size: Size;                       -- write and set size
  end;

  Stage: record
    valid: boolean;
    op: Op;
  end;

var
  -- TABLE
  table: array [Channel] of record size: Offset; wp: Offset; end;
  enable: array [Channel] of boolean;

  -- INPUTS
  request: record valid: boolean; channel: Channel; end;   -- head of the eject FIFO
  command: record valid: boolean; kind: OpKind; channel: Channel; end;   -- CHAN_CMD
  commandLast: boolean;               -- the last operation to enter was a command
  requestWait: WaitCount;
  commandWait: WaitCount;

  -- PIPELINE
  read: Stage;
  modify: Stage;
  readData: Entry;                    -- table output, valid while modify holds an operation
  write: Stage;
  writeEntry: Entry;

  -- SERIAL REFERENCE, MODEL ONLY
  reference: array [Channel] of Entry;
  reservedTo: array [Channel] of Offset;    -- end of the last range granted since a write

-- Every operation but a read writes back, a disable included, although it changes only the
-- enable flop: a read in its write cycle would miss the new enable, and the bypass no
-- longer sees the disable a cycle later.
function Writes(s: Stage): boolean;
begin
  return s.valid & (s.op.kind = HEADER | s.op.kind = CMD_WRITE | s.op.kind = CMD_SET_SIZE | s.op.kind = CMD_DISABLE);
end;

function Changes(s: Stage): boolean;
begin
  return s.valid & s.op.kind != CMD_READ;
end;

function IsCommand(s: Stage): boolean;
begin
  return s.valid & s.op.kind != HEADER;
end;

-- A command waits while a header of its channel is between its read and its write-back.
function CommandHeld(c: Channel): boolean;
begin
  if read.valid then
    if read.op.kind = HEADER & read.op.channel = c then return true; end;
  end;
  if modify.valid then
    if modify.op.kind = HEADER & modify.op.channel = c then return true; end;
  end;
  return false;
end;

-- Apply an operation to an entry; returns true for a granted header.
function Apply(o: Op; var e: Entry): boolean;
begin
  switch o.kind
    case HEADER:
      if e.enable & e.wp < e.size then
        e.wp := e.wp + 1;
        return true;
      end;
    case CMD_READ:
    case CMD_WRITE:
      e.enable := true;
      e.size := o.size;
      e.wp := 0;
    case CMD_SET_SIZE:
      e.size := o.size;
    case CMD_DISABLE:
      e.enable := false;
  end;
  return false;
end;

-- Advance the serial reference by one operation.
procedure Serial(o: Op);
var granted: boolean;
begin
  granted := Apply(o, reference[o.channel]);
end;

procedure Vacate(var s: Stage);
begin
  s.valid := false;
  undefine s.op;
end;

startstate "after reset"
begin
  for c: Channel do
    table[c].size := 0;
    table[c].wp := 0;
    enable[c] := false;
    reference[c].enable := false;
    reference[c].size := 0;
    reference[c].wp := 0;
    reservedTo[c] := 0;
  end;
  request.valid := false;
  undefine request.channel;
  command.valid := false;
  undefine command.kind;
  undefine command.channel;
  commandLast := false;
  requestWait := 0;
  commandWait := 0;
  Vacate(read);
  Vacate(modify);
  undefine readData;
  Vacate(write);
  undefine writeEntry;
end;

-- One clock edge. Every stage moves on the state before the edge. The parameters are the
-- inputs that arrive at this edge, a request header and a register command, and the size
-- that a write or set-size command carries into READ. A request reserves one unit and a
-- write empties the channel.
ruleset newRequest: boolean; requestChannel: Channel;
        newCommand: boolean; commandKind: OpKind; commandChannel: Channel; size: Size do
rule "clock"
  (newRequest | requestChannel = 0) &
  (newCommand | (commandKind = CMD_READ & commandChannel = 0)) &
  commandKind != HEADER &
  (size = 1 | (command.valid & (command.kind = CMD_WRITE | command.kind = CMD_SET_SIZE)))
==>
var operand: Entry;
    seen: Entry;
    start: Offset;
    o: Op;
    granted: boolean;
    nextModify: Stage;
    nextReadData: Entry;
    nextWrite: Stage;
    nextWriteEntry: Entry;
    commandInFlight: boolean;
    issueCommand: boolean;
    issueRequest: boolean;
begin
  -- READ: table and enable flop as they stand before this edge
  nextModify := read;
  undefine nextReadData;
  if read.valid then
    assert !Writes(write) "read and write of the table in one cycle";
    nextReadData.enable := enable[read.op.channel];
    nextReadData.size := table[read.op.channel].size;
    nextReadData.wp := table[read.op.channel].wp;
  end;

  -- MODIFY: table output or write-back bypass
  Vacate(nextWrite);
  undefine nextWriteEntry;
  if modify.valid then
    o := modify.op;
    operand := readData;
    if Changes(write) then
      if o.kind = HEADER & write.op.channel = o.channel then
        operand := writeEntry;
      end;
    end;
    seen := operand;
    if Changes(write) & write.op.channel = o.channel then
      cover "header takes the bypass from a header" o.kind = HEADER & write.op.kind = HEADER;
      cover "header takes the bypass from a set-size" o.kind = HEADER & write.op.kind = CMD_SET_SIZE;
      cover "header takes the bypass from a disable" o.kind = HEADER & write.op.kind = CMD_DISABLE;
    end;
    start := operand.wp;
    granted := Apply(o, operand);
    if granted then
      assert start >= reservedTo[o.channel] "two requests reserved one range";
      reservedTo[o.channel] := operand.wp;
    end;
    if o.kind = CMD_WRITE then
      reservedTo[o.channel] := 0;
    end;
    assert seen = reference[o.channel] "operation saw a stale channel entry";
    Serial(o);
    nextWrite.valid := true;
    nextWrite.op := o;
    nextWriteEntry := operand;
  end;

  -- WRITE: table and enable flop
  if write.valid then
    if write.op.kind != CMD_WRITE then
      assert writeEntry.wp >= table[write.op.channel].wp "write pointer went backwards";
    end;
    if Writes(write) then
      table[write.op.channel].size := writeEntry.size;
      table[write.op.channel].wp := writeEntry.wp;
    end;
    if Changes(write) then
      enable[write.op.channel] := writeEntry.enable;
    end;
  end;

  -- ISSUE: command and request take turns, a command only when its channel is not held
  commandInFlight := IsCommand(read) | IsCommand(modify) | IsCommand(write);
  cover "command held behind a header" command.valid & !commandInFlight & CommandHeld(command.channel);
  cover "request held by the write cycle" request.valid & Writes(modify);
  issueCommand := false;
  issueRequest := false;
  if !Writes(modify) then
    if command.valid & !commandInFlight & !CommandHeld(command.channel) &
       (!request.valid | !commandLast) then
      issueCommand := true;
    elsif request.valid then
      cover "request enters while a command of its channel waits"
        command.valid & !commandInFlight & command.channel = request.channel;
      issueRequest := true;
    end;
  end;

  read.valid := issueCommand | issueRequest;
  undefine read.op;
  if issueCommand then
    read.op.kind := command.kind;
    read.op.channel := command.channel;
    if command.kind = CMD_WRITE | command.kind = CMD_SET_SIZE then
      read.op.size := size;
    end;
    commandLast := true;
  end;
  if issueRequest then
    read.op.kind := HEADER;
    read.op.channel := request.channel;
    request.valid := false;
    undefine request.channel;
    commandLast := false;
  end;

  -- command done once it has written back
  if IsCommand(write) then
    command.valid := false;
    undefine command.kind;
    undefine command.channel;
  end;

  modify := nextModify;
  readData := nextReadData;
  write := nextWrite;
  writeEntry := nextWriteEntry;

  -- waiting inputs
  if request.valid then
    assert requestWait < WAIT_LIMIT "request waits too long";
    requestWait := requestWait + 1;
  else
    requestWait := 0;
  end;
  if command.valid & !commandInFlight & !issueCommand then
    assert commandWait < WAIT_LIMIT "register command waits too long";
    commandWait := commandWait + 1;
  else
    commandWait := 0;
  end;

  -- arrivals
  if newRequest & !request.valid then
    request.valid := true;
    request.channel := requestChannel;
  end;
  if newCommand & !command.valid then
    command.valid := true;
    command.kind := commandKind;
    command.channel := commandChannel;
  end;
end;
end;

ruleset c: Channel do
  invariant "table matches the serial order when idle"
    read.valid | modify.valid | write.valid |
    (table[c].size = reference[c].size & table[c].wp = reference[c].wp & enable[c] = reference[c].enable);
end;
