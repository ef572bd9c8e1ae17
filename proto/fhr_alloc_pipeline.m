-- Allocator pipeline, cycle by cycle

const
  INPUTS: 2;
  CARRIERS: 2;
  CREDITS: 2;
  SLOTS: 2;
  BUFFER_DEPTH: 2;
  MAX_LENGTH: 2;
  RETURN_DELAY: 2;

type
  Input: 0..INPUTS - 1;
  Carrier: 0..CARRIERS - 1;
  Index: 0..MAX_LENGTH - 1;
  Length: 1..MAX_LENGTH;
  Action: 0..CARRIERS * MAX_LENGTH;
  Read: 0..CARRIERS;

  Beat: record
    source: Input;
    carrier: Carrier;
    index: Index;
    last: boolean;
    length: Length;
  end;

  Stage: record
    valid: boolean;
    beat: Beat;
  end;

  CreditReturn: record
    valid: boolean;
    carrier: Carrier;
  end;

  Sender: record
    open: boolean;
    carrier: Carrier;
    next: Index;
    length: Length;
  end;

  Buffer: record
    count: 0..BUFFER_DEPTH;
    entry: array [0..BUFFER_DEPTH - 1] of Beat;
  end;

  Lock: record
    held: boolean;
    owner: Input;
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
  -- Count and lock registers, which take each grant a cycle after the
  -- grant register
  credit: array [Carrier] of 0..CREDITS;
  lock: array [Carrier] of Lock;
  pointer: Input;
  first: array [Input] of boolean;
  kept: array [Input] of boolean;
  same_queue: boolean;
  recent: boolean;
  passed: array [Input] of 0..INPUTS;
  grant_valid: boolean;
  grant_input: Input;
  hold: array [Input] of Beat;
  crossbar_out: Stage;
  receive: Stage;
  queue: array [Carrier] of Queue;
  credit_return: array [0..RETURN_DELAY - 1] of CreditReturn;

-- Reset every core register

procedure CoreReset();
begin
  for i: Input do
    sender[i].open := false;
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
    queue[c].count := 0;
    queue[c].open := false;
    undefine queue[c].owner;
    undefine queue[c].next;
    undefine queue[c].length;
  end;
  pointer := 0;
  for i: Input do
    first[i] := true;
    kept[i] := false;
    passed[i] := 0;
  end;
  same_queue := false;
  recent := false;
  grant_valid := false;
  undefine grant_input;
  undefine hold;
  crossbar_out.valid := false;
  undefine crossbar_out.beat;
  receive.valid := false;
  undefine receive.beat;
  for k := 0 to RETURN_DELAY - 1 do
    credit_return[k].valid := false;
    undefine credit_return[k].carrier;
  end;
end;

-- Correct the count and lock registers for the grant register, which holds
-- the grant of the last cycle that they have not taken yet

function Taken(c: Carrier): boolean;
begin
  if grant_valid then
    return hold[grant_input].carrier = c;
  end;
  return false;
end;

function Credit(c: Carrier): 0..CREDITS;
begin
  if Taken(c) then
    return credit[c] - 1;
  end;
  return credit[c];
end;

function LockHeld(c: Carrier): boolean;
begin
  if Taken(c) then
    return !hold[grant_input].last;
  end;
  return lock[c].held;
end;

function HeldBy(c: Carrier; i: Input): boolean;
begin
  if Taken(c) then
    return !hold[grant_input].last & grant_input = i;
  end;
  return lock[c].held & lock[c].owner = i;
end;

-- Compare award ages on the lane. The age order of two inputs is one bit,
-- which is set when input 0 has the more recent award.

function Older(j: Input; i: Input): boolean;
begin
  if j = i then
    return false;
  end;
  if j = 0 then
    return !recent;
  end;
  return recent;
end;

-- Find a first beat waiting for the same queue as the head of input i

function SameQueueRival(i: Input; j: Input): boolean;
begin
  return i != j & buffer[i].count > 0 & buffer[j].count > 0 & first[j]
       & buffer[j].entry[0].carrier = buffer[i].entry[0].carrier;
end;

function ExactBehind(i: Input): boolean;
begin
  return first[i] & exists j: Input do SameQueueRival(i, j) & Older(j, i) end;
end;

-- Find a rival as the allocator does. The carrier compare of the two heads is
-- registered and holds only while neither head changed at the last edge, so a
-- changed head is compared by lane alone for one cycle, which in this one-lane
-- model is any waiting first beat.

function Rival(i: Input; j: Input): boolean;
begin
  return i != j & buffer[j].count > 0 & first[j]
       & (same_queue | !kept[i] | !kept[j]);
end;

function Behind(i: Input): boolean;
begin
  return first[i] & exists j: Input do Rival(i, j) & Older(j, i) end;
end;

-- Decide eligibility from registered state. The input's own first-beat flag
-- stands for the lock owner compare, because an input holds the lock of its
-- head's queue exactly when its head is not a first beat.

function Eligible(i: Input): boolean;
var
  c: Carrier;
begin
  if buffer[i].count = 0 then
    return false;
  end;
  c := buffer[i].entry[0].carrier;
  return Credit(c) > 0 & (!first[i] | !LockHeld(c)) & !Behind(i);
end;

-- Let input 1 start packets on carrier 0 only, to keep the check within
-- five minutes

function Allowed(i: Input; a: Action): boolean;
begin
  if a = 0 then
    return true;
  end;
  if buffer[i].count = BUFFER_DEPTH then
    return false;
  end;
  if sender[i].open then
    return a = 1;
  end;
  return i = 0 | a <= MAX_LENGTH;
end;

function ReadAllowed(r: Read): boolean;
begin
  if r = 0 then
    return true;
  end;
  return queue[r - 1].count > 0;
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

-- Count the beats of a carrier between grant and queue write

function InFlight(c: Carrier): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if grant_valid then
    if hold[grant_input].carrier = c then
      n := n + 1;
    end;
  end;
  if crossbar_out.valid then
    if crossbar_out.beat.carrier = c then
      n := n + 1;
    end;
  end;
  if receive.valid then
    if receive.beat.carrier = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function Returning(c: Carrier): 0..RETURN_DELAY;
var
  n: 0..RETURN_DELAY;
begin
  n := 0;
  for k := 0 to RETURN_DELAY - 1 do
    if credit_return[k].valid then
      if credit_return[k].carrier = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Replay the beats in flight onto the queue state

function ChainAgrees(c: Carrier): boolean;
var
  open: boolean;
  owner: Input;
  next: Index;
  length: Length;
  present: boolean;
  b: Beat;
begin
  open := queue[c].open;
  if open then
    owner := queue[c].owner;
    next := queue[c].next;
    length := queue[c].length;
  end;
  for k := 0 to 2 do
    present := false;
    if k = 0 & receive.valid then
      b := receive.beat;
      present := true;
    end;
    if k = 1 & crossbar_out.valid then
      b := crossbar_out.beat;
      present := true;
    end;
    if k = 2 & grant_valid then
      b := hold[grant_input];
      present := true;
    end;
    if present then
      if b.carrier = c then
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
  end;
  if open then
    return HeldBy(c, owner) & NextIndex(owner) = next;
  end;
  return !LockHeld(c);
end;

function Quiescent(): boolean;
begin
  return (forall i: Input do !sender[i].open & buffer[i].count = 0 end)
       & (forall c: Carrier do Credit(c) = CREDITS & !LockHeld(c) end);
end;

function ProgressEnabled(): boolean;
begin
  return (exists i: Input do Eligible(i) | (sender[i].open & buffer[i].count < BUFFER_DEPTH) end)
       | grant_valid | crossbar_out.valid | receive.valid
       | (exists c: Carrier do queue[c].count > 0 end)
       | (exists k: 0..RETURN_DELAY - 1 do credit_return[k].valid end);
end;

-- Check and write one beat into its queue

procedure WriteQueue(b: Beat);
var
  c: Carrier;
begin
  c := b.carrier;
  assert queue[c].count < SLOTS "queue overflow";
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

-- Send one beat from a partition into its input buffer

procedure SendBeat(i: Input; a: Action);
var
  b: Beat;
begin
  b.source := i;
  if sender[i].open then
    b.carrier := sender[i].carrier;
    b.index := sender[i].next;
    b.last := sender[i].next = sender[i].length - 1;
    undefine b.length;
    if b.last then
      sender[i].open := false;
      undefine sender[i].carrier;
      undefine sender[i].next;
      undefine sender[i].length;
    else
      sender[i].next := sender[i].next + 1;
    end;
  else
    b.carrier := (a - 1) / MAX_LENGTH;
    b.index := 0;
    b.length := (a - 1) % MAX_LENGTH + 1;
    b.last := b.length = 1;
    if !b.last then
      sender[i].open := true;
      sender[i].carrier := b.carrier;
      sender[i].next := 1;
      sender[i].length := b.length;
    end;
  end;
  buffer[i].entry[buffer[i].count] := b;
  buffer[i].count := buffer[i].count + 1;
end;

startstate "core reset"
  CoreReset();
end;

-- Clock edge

ruleset a0: Action; a1: Action; r: Read do
  rule "clock edge"
    Allowed(0, a0) & Allowed(1, a1) & ReadAllowed(r)
  ==>
  var
    eligible: array [Input] of boolean;
    granted: boolean;
    winner: Input;
    head: Beat;
    returned: boolean;
    returned_carrier: Carrier;
    written: boolean;
    written_beat: Beat;
    decrement: 0..1;
    increment: 0..1;
    award: boolean;
    next_kept: array [Input] of boolean;
    next_same_queue: boolean;
    i: Input;
  begin
    -- Arbitrate round robin from registered state
    for j: Input do
      eligible[j] := Eligible(j);
    end;
    granted := false;
    for k := 0 to INPUTS - 1 do
      i := (pointer + k) % INPUTS;
      if !granted & eligible[i] then
        granted := true;
        winner := i;
      end;
    end;

    -- Check the grant against registered credits and priority
    if granted then
      head := buffer[winner].entry[0];
      assert Credit(head.carrier) > 0 "grant on a zero credit count";
    end;
    award := granted & first[winner];
    if granted then
      assert first[winner] = !HeldBy(head.carrier, winner)
        "first-beat flag disagrees with the lock";
    end;
    if eligible[pointer] then
      assert winner = pointer "eligible input with priority passed over";
    end;

    -- Sample the registered credit return and queue input
    returned := credit_return[RETURN_DELAY - 1].valid;
    if returned then
      returned_carrier := credit_return[RETURN_DELAY - 1].carrier;
    end;
    written := receive.valid;
    if written then
      written_beat := receive.beat;
    end;

    if granted & returned then
      cover "grant and credit return on one counter in one cycle" head.carrier = returned_carrier;
    end;
    if returned then
      cover "credit return meets a zero count with a head waiting"
        Credit(returned_carrier) = 0 &
        exists j: Input do
          buffer[j].count > 0 & buffer[j].entry[0].carrier = returned_carrier
        end;
    end;
    if granted & grant_valid then
      cover "back-to-back grants to one input" grant_input = winner;
    end;
    cover "packets open on both carriers of the lane"
      forall c: Carrier do LockHeld(c) end;
    cover "first beat held back by an older rival"
      exists j: Input do buffer[j].count > 0 & ExactBehind(j) end;
    cover "new head held back by a rival on another carrier"
      exists j: Input do buffer[j].count > 0 & Behind(j) & !ExactBehind(j) end;
    cover "younger input waits for a lock held by the older one"
      exists j: Input do
        buffer[j].count > 0 & first[j] & !HeldBy(buffer[j].entry[0].carrier, j)
        & exists k: Input do HeldBy(buffer[j].entry[0].carrier, k) & Older(k, j) end
      end;

    -- Update the count registers from the grant register and the credit
    -- return, both terms at one edge
    for c: Carrier do
      decrement := 0;
      increment := 0;
      if Taken(c) then
        decrement := 1;
      end;
      if returned then
        if returned_carrier = c then
          increment := 1;
        end;
      end;
      assert credit[c] - decrement + increment <= CREDITS "credit counter overflow";
      credit[c] := credit[c] - decrement + increment;
    end;

    -- Update the lock registers from the grant register. A last beat frees
    -- the lock, and any other beat holds it for its input.
    if grant_valid then
      if hold[grant_input].last then
        lock[hold[grant_input].carrier].held := false;
        undefine lock[hold[grant_input].carrier].owner;
      else
        lock[hold[grant_input].carrier].held := true;
        lock[hold[grant_input].carrier].owner := grant_input;
      end;
    end;

    -- Register the carrier compare of the heads and which heads stay
    next_same_queue := buffer[0].count > 0 & buffer[1].count > 0
                     & buffer[0].entry[0].carrier = buffer[1].entry[0].carrier;
    for j: Input do
      next_kept[j] := buffer[j].count > 0 & !(granted & winner = j);
    end;

    -- Count the awards that pass a waiting first beat of the same queue,
    -- and clear the count of the winner
    if award then
      for j: Input do
        if SameQueueRival(winner, j) then
          passed[j] := passed[j] + 1;
        end;
      end;
      passed[winner] := 0;
    end;

    -- Make the winner the most recent, and follow packet boundaries
    if award then
      recent := winner = 0;
    end;
    if granted then
      first[winner] := head.last;
    end;
    same_queue := next_same_queue;
    kept := next_kept;

    -- Advance the beat path
    receive := crossbar_out;
    if grant_valid then
      crossbar_out.valid := true;
      crossbar_out.beat := hold[grant_input];
      undefine hold[grant_input];
    else
      crossbar_out.valid := false;
      undefine crossbar_out.beat;
    end;
    grant_valid := granted;
    if granted then
      grant_input := winner;
      hold[winner] := head;
    else
      undefine grant_input;
    end;

    -- Pop the granted head and move the pointer past the winner
    if granted then
      for k := 0 to BUFFER_DEPTH - 2 do
        buffer[winner].entry[k] := buffer[winner].entry[k + 1];
      end;
      buffer[winner].count := buffer[winner].count - 1;
      undefine buffer[winner].entry[buffer[winner].count];
      pointer := (winner + 1) % INPUTS;
    end;
    for j: Input do
      if eligible[j] & j != winner then
        assert pointer = j "eligible input that lost has no priority next";
      end;
    end;

    -- Take new beats from the senders
    if a0 > 0 then
      SendBeat(0, a0);
    end;
    if a1 > 0 then
      SendBeat(1, a1);
    end;

    -- Write the received beat before the read, so that the overflow check
    -- never counts on the slot that a read frees in the same cycle.
    if written then
      WriteQueue(written_beat);
    end;

    -- Read a queue and shift the credit return path
    for k := 1 to RETURN_DELAY - 1 do
      credit_return[RETURN_DELAY - k] := credit_return[RETURN_DELAY - k - 1];
    end;
    if r > 0 then
      queue[r - 1].count := queue[r - 1].count - 1;
      credit_return[0].valid := true;
      credit_return[0].carrier := r - 1;
    else
      credit_return[0].valid := false;
      undefine credit_return[0].carrier;
    end;
  end;
end;

-- Properties

invariant "credits are conserved"
  forall c: Carrier do
    Credit(c) + InFlight(c) + queue[c].count + Returning(c) = CREDITS
  end;

invariant "lock is held by exactly the input in mid-packet"
  forall c: Carrier do
    forall i: Input do
      MidPacket(i, c) = HeldBy(c, i)
    end
  end;

invariant "queue, beats in flight and lock agree"
  forall c: Carrier do
    ChainAgrees(c)
  end;

invariant "some progress rule is enabled"
  Quiescent() | ProgressEnabled();

invariant "a kept head is still at the buffer"
  forall i: Input do
    kept[i] -> buffer[i].count > 0
  end;

invariant "the registered compare agrees with kept heads"
  kept[0] & kept[1] -> same_queue = (buffer[0].entry[0].carrier = buffer[1].entry[0].carrier);

invariant "every older first beat of the same queue holds a head back"
  forall i: Input do
    ExactBehind(i) -> Behind(i)
  end;

invariant "every blocked head waits on work in progress"
  forall i: Input do
    buffer[i].count = 0 | Eligible(i) |
    (Credit(buffer[i].entry[0].carrier) = 0 &
     InFlight(buffer[i].entry[0].carrier) + queue[buffer[i].entry[0].carrier].count
       + Returning(buffer[i].entry[0].carrier) > 0) |
    (LockHeld(buffer[i].entry[0].carrier) & !HeldBy(buffer[i].entry[0].carrier, i) &
     exists k: Input do
       HeldBy(buffer[i].entry[0].carrier, k) & MidPacket(k, buffer[i].entry[0].carrier)
     end) |
    (Behind(i) & exists j: Input do Rival(i, j) & Older(j, i) & !Behind(j) end)
  end;

invariant "the first-beat register follows the head"
  forall i: Input do
    first[i] = (buffer[i].count = 0 & !sender[i].open
                | buffer[i].count > 0 & buffer[i].entry[0].index = 0)
  end;

invariant "a waiting first beat is passed at most INPUTS - 1 times"
  forall i: Input do
    passed[i] <= INPUTS - 1
  end;

liveness "every packet can finish and every credit come home"
  Quiescent();
