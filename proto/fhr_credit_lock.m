-- Allocator credit and lock protocol

const
  INPUTS: 2;
  CARRIERS: 2;
  CREDITS: 2;
  SLOTS: 2;
  BUFFER_DEPTH: 2;
  MAX_LENGTH: 2;

type
  Input: scalarset(INPUTS);
  Carrier: scalarset(CARRIERS);
  Index: 0..MAX_LENGTH - 1;
  Length: 1..MAX_LENGTH;

  Beat: record
    source: Input;
    carrier: Carrier;
    index: Index;
    last: boolean;
    length: Length;
  end;

  Sender: record
    open: boolean;
    carrier: Carrier;
    next: Index;
    length: Length;
    padding: boolean;
  end;

  Buffer: record
    count: 0..BUFFER_DEPTH;
    entry: array [0..BUFFER_DEPTH - 1] of Beat;
  end;

  Lock: record
    held: boolean;
    owner: Input;
  end;

  Path: record
    count: 0..CREDITS;
    entry: array [0..CREDITS - 1] of Beat;
  end;

  Queue: record
    count: 0..SLOTS;
    open: boolean;
    owner: Input;
    next: Index;
    length: Length;
  end;

var
  sender: array [Input] of Sender;
  buffer: array [Input] of Buffer;
  credit: array [Carrier] of 0..CREDITS;
  lock: array [Carrier] of Lock;
  path: array [Carrier] of Path;
  queue: array [Carrier] of Queue;
  returning: array [Carrier] of 0..CREDITS;

-- Reset every core register

procedure CoreReset();
begin
  for i: Input do
    sender[i].open := false;
    sender[i].padding := false;
    undefine sender[i].carrier;
    undefine sender[i].next;
    undefine sender[i].length;
    buffer[i].count := 0;
    undefine buffer[i].entry;
  end;
  for c: Carrier do
    credit[c] := CREDITS;
    lock[c].held := false;
    undefine lock[c].owner;
    path[c].count := 0;
    undefine path[c].entry;
    queue[c].count := 0;
    queue[c].open := false;
    undefine queue[c].owner;
    undefine queue[c].next;
    undefine queue[c].length;
    returning[c] := 0;
  end;
end;

-- Move beats through the input buffer

procedure Push(i: Input; b: Beat);
begin
  buffer[i].entry[buffer[i].count] := b;
  buffer[i].count := buffer[i].count + 1;
end;

procedure Pop(i: Input);
begin
  for k := 0 to BUFFER_DEPTH - 2 do
    buffer[i].entry[k] := buffer[i].entry[k + 1];
  end;
  buffer[i].count := buffer[i].count - 1;
  undefine buffer[i].entry[buffer[i].count];
end;

-- Decide eligibility from allocator state

function Eligible(i: Input): boolean;
var
  c: Carrier;
begin
  if buffer[i].count = 0 then
    return false;
  end;
  c := buffer[i].entry[0].carrier;
  return credit[c] > 0 & (!lock[c].held | lock[c].owner = i);
end;

-- Find the open packet of an input at the allocator

function MidPacket(i: Input; c: Carrier): boolean;
begin
  if buffer[i].count > 0 then
    return buffer[i].entry[0].index > 0 & buffer[i].entry[0].carrier = c;
  end;
  return sender[i].open & sender[i].carrier = c;
end;

function NextIndex(i: Input): Index;
begin
  if buffer[i].count > 0 then
    return buffer[i].entry[0].index;
  end;
  return sender[i].next;
end;

-- Replay the beats in flight onto the queue state

function ChainAgrees(c: Carrier): boolean;
var
  open: boolean;
  owner: Input;
  next: Index;
  length: Length;
  b: Beat;
begin
  open := queue[c].open;
  if open then
    owner := queue[c].owner;
    next := queue[c].next;
    length := queue[c].length;
  end;
  for k := 0 to CREDITS - 1 do
    if k < path[c].count then
      b := path[c].entry[k];
      if b.carrier != c then
        return false;
      end;
      if b.index = 0 then
        if open then
          return false;
        end;
        if !b.last then
          open := true;
          owner := b.source;
          next := 1;
          length := b.length;
        end;
      else
        if !open then
          return false;
        end;
        if b.source != owner | b.index != next | b.last != (b.index = length - 1) then
          return false;
        end;
        if b.last then
          open := false;
        else
          next := next + 1;
        end;
      end;
    end;
  end;
  if open then
    return lock[c].held & lock[c].owner = owner & NextIndex(owner) = next;
  end;
  return !lock[c].held;
end;

function Quiescent(): boolean;
begin
  return (forall i: Input do !sender[i].open & buffer[i].count = 0 end)
       & (forall c: Carrier do credit[c] = CREDITS & !lock[c].held end);
end;

function ProgressEnabled(): boolean;
begin
  return (exists i: Input do Eligible(i) | (sender[i].open & buffer[i].count < BUFFER_DEPTH) end)
       | (exists c: Carrier do path[c].count > 0 | queue[c].count > 0 | returning[c] > 0 end);
end;

startstate "core reset"
  CoreReset();
end;

-- Sender

ruleset i: Input; c: Carrier; l: Length do
  rule "sender starts a packet"
    !sender[i].open & buffer[i].count < BUFFER_DEPTH
  ==>
  var
    b: Beat;
  begin
    b.source := i;
    b.carrier := c;
    b.index := 0;
    b.last := l = 1;
    b.length := l;
    Push(i, b);
    if l > 1 then
      sender[i].open := true;
      sender[i].carrier := c;
      sender[i].next := 1;
      sender[i].length := l;
    end;
  end;
end;

ruleset i: Input do
  rule "sender sends the next beat"
    sender[i].open & buffer[i].count < BUFFER_DEPTH
  ==>
  var
    b: Beat;
  begin
    b.source := i;
    b.carrier := sender[i].carrier;
    b.index := sender[i].next;
    b.last := sender[i].next = sender[i].length - 1;
    undefine b.length;
    Push(i, b);
    if b.last then
      sender[i].open := false;
      sender[i].padding := false;
      undefine sender[i].carrier;
      undefine sender[i].next;
      undefine sender[i].length;
    else
      sender[i].next := sender[i].next + 1;
    end;
  end;

  -- Pad the cut frame to its stated length and close it, because the top
  -- must see the last beat to free the carrier lock.
  rule "MAC reset cuts the frame"
    sender[i].open & !sender[i].padding
  ==>
  begin
    sender[i].padding := true;
  end;
end;

-- Allocator

ruleset i: Input do
  rule "allocator grants the head beat"
    Eligible(i)
  ==>
  var
    b: Beat;
    c: Carrier;
    first: boolean;
  begin
    b := buffer[i].entry[0];
    c := b.carrier;
    Pop(i);
    credit[c] := credit[c] - 1;

    -- Take a beat as a first beat when its input holds no lock on the
    -- queue, because the crossbar beat has no first flag.
    first := !(lock[c].held & lock[c].owner = i);
    if first & !b.last then
      lock[c].held := true;
      lock[c].owner := i;
    end;
    if b.last then
      lock[c].held := false;
      undefine lock[c].owner;
    end;
    assert path[c].count < CREDITS "beats in flight beyond the credits";
    path[c].entry[path[c].count] := b;
    path[c].count := path[c].count + 1;
  end;
end;

-- Queue manager

ruleset c: Carrier do
  rule "queue writes the oldest beat in flight"
    path[c].count > 0
  ==>
  var
    b: Beat;
  begin
    b := path[c].entry[0];
    for k := 0 to CREDITS - 2 do
      path[c].entry[k] := path[c].entry[k + 1];
    end;
    path[c].count := path[c].count - 1;
    undefine path[c].entry[path[c].count];

    assert queue[c].count < SLOTS "queue overflow";
    assert b.carrier = c "beat in the queue of another carrier";
    if b.index = 0 then
      assert !queue[c].open "first beat inside an open packet";
      if !b.last then
        queue[c].open := true;
        queue[c].owner := b.source;
        queue[c].next := 1;
        queue[c].length := b.length;
      end;
    else
      assert queue[c].open "beat outside a packet";
      assert b.source = queue[c].owner "beat of another input inside a packet";
      assert b.index = queue[c].next "beat out of order";
      assert b.last = (b.index = queue[c].length - 1) "last beat not at the stated length";
      if b.last then
        queue[c].open := false;
        undefine queue[c].owner;
        undefine queue[c].next;
        undefine queue[c].length;
      else
        queue[c].next := queue[c].next + 1;
      end;
    end;
    queue[c].count := queue[c].count + 1;
  end;

  rule "lane reads a beat and returns its credit"
    queue[c].count > 0
  ==>
  begin
    queue[c].count := queue[c].count - 1;
    assert returning[c] < CREDITS "credit returns beyond the credits";
    returning[c] := returning[c] + 1;
  end;

  rule "allocator takes a credit return"
    returning[c] > 0
  ==>
  begin
    assert credit[c] < CREDITS "credit return with every credit at home";
    returning[c] := returning[c] - 1;
    credit[c] := credit[c] + 1;
  end;
end;

-- Properties

invariant "credits are conserved"
  forall c: Carrier do
    credit[c] + path[c].count + queue[c].count + returning[c] = CREDITS
  end;

invariant "lock is held by exactly the input in mid-packet"
  forall c: Carrier do
    forall i: Input do
      MidPacket(i, c) = (lock[c].held & lock[c].owner = i)
    end
  end;

invariant "queue, beats in flight and lock agree"
  forall c: Carrier do
    ChainAgrees(c)
  end;

invariant "some progress rule is enabled"
  Quiescent() | ProgressEnabled();

invariant "every blocked head waits on work in progress"
  forall i: Input do
    buffer[i].count = 0 | Eligible(i) |
    (credit[buffer[i].entry[0].carrier] = 0 &
     path[buffer[i].entry[0].carrier].count + queue[buffer[i].entry[0].carrier].count
       + returning[buffer[i].entry[0].carrier] > 0) |
    (lock[buffer[i].entry[0].carrier].held &
     lock[buffer[i].entry[0].carrier].owner != i &
     MidPacket(lock[buffer[i].entry[0].carrier].owner, buffer[i].entry[0].carrier))
  end;

liveness "every packet can finish and every credit come home"
  Quiescent();

cover "both inputs wait on one carrier"
  exists c: Carrier do
    forall i: Input do
      buffer[i].count > 0 & buffer[i].entry[0].carrier = c
    end
  end;

cover "padded frame holds the lock that the other input waits for"
  exists i: Input do
    exists j: Input do
      i != j & sender[i].padding & buffer[j].count > 0 &
      lock[buffer[j].entry[0].carrier].held & lock[buffer[j].entry[0].carrier].owner = i
    end
  end;
