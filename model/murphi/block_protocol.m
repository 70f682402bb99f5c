-- SIZES
const
  SUBMODS: 2;
  SLOTS: 4;                    -- 2 * SUBMODS
  ENTRIES: 4;                  -- release entries, indexed by block number modulo 4
  BLOCK_IDS: 8;                -- so that blocks k and k + 4 differ
  OLDEST: 4;                   -- block number 4 means four or more blocks back
  SAMPLE_WORDS: 2;             -- word 0 is the warm-up copy
  FETCHED: 1;                  -- words fetched before loop cycle 0
  BIT_WORDS: 2;                -- the last word plays the part of word 7
  PASSES: 2;                   -- first attempt and one replay
  REQUESTS: 2;                 -- outstanding sample word requests, 4
  CREDITS: 1;                  -- gearbox FIFO depth, 4
  CHANNEL_DEPTH: 1;

type
  -- Sub-modulators and slots are scalarsets, so states that differ only by
  -- their numbering are one state. The lowest free slot and the lowest idle
  -- sub-modulator become any free slot and any idle one.
  SubId: scalarset(SUBMODS);
  SlotId: scalarset(SLOTS);
  EntryId: 0..ENTRIES - 1;
  BlockId: 0..BLOCK_IDS - 1;
  SampleWord: 0..SAMPLE_WORDS - 1;
  BitWord: 0..BIT_WORDS - 1;
  Pass: 0..PASSES - 1;
  ChannelIndex: 0..CHANNEL_DEPTH - 1;
  ChannelCount: 0..CHANNEL_DEPTH;

  MessageKind: enum {
    BLK_READY, SMP_RSP, REL_WORD,                     -- top to lane
    BITS, BLK_FREE, REL_CREDIT, REL_TX_RESET          -- lane to top
  };

  -- block and pass follow the data for the checks. On the wire a sample
  -- response carries only data, and a bit word its block number modulo 16.
  Message: record
    kind: MessageKind;
    slot: SlotId;
    block: BlockId;
    sample_word: SampleWord;
    bit_word: BitWord;
    pass: Pass;
    tag: SubId;
    level: boolean;
  end;

  Channel: record
    count: ChannelCount;
    queue: array [ChannelIndex] of Message;
  end;

  Stored: record
    block: BlockId;
    pass: Pass;
  end;

  Entry: record
    full: boolean;
    discard: boolean;
    final_pass: Pass;
    data: array [BitWord] of Stored;
  end;

  Phase: enum {IDLE, READ, RUN, DONE};

  SubModulator: record
    phase: Phase;
    block: BlockId;
    slot: SlotId;
    pass: Pass;
    requested: 0..SAMPLE_WORDS;
    received: 0..SAMPLE_WORDS;
    sent: 0..BIT_WORDS - 1;    -- bit words sent in this attempt, the last one aside
    stale: 0..REQUESTS;        -- responses still due to the attempt before a replay
  end;

  Pending: record
    block: BlockId;
    slot: SlotId;
  end;

  Released: record
    block: BlockId;
    word: BitWord;
  end;

var
  down: Channel;               -- top to lane
  up: Channel;                 -- lane to top

  -- SAMPLE BUFFER
  fill_block: BlockId;
  fill_slot: SlotId;           -- undefined while the copy waits for a slot
  slot_owner: array [SlotId] of BlockId;
  slot_data: array [SlotId] of array [SampleWord] of BlockId;

  -- RELEASE BUFFER
  entry: array [EntryId] of Entry;
  sending: boolean;
  send_block: BlockId;
  send_word: BitWord;
  credits: 0..CREDITS;
  tx_seen: boolean;

  -- LANE SCHEDULER
  pending: array [0..SLOTS - 1] of Pending;
  pending_count: 0..SLOTS;
  sub: array [SubId] of SubModulator;
  outstanding: array [0..REQUESTS - 1] of SubId;
  outstanding_count: 0..REQUESTS;

  -- GEARBOX
  tx_reset: boolean;
  fifo: array [0..CREDITS - 1] of Released;
  fifo_count: 0..CREDITS;
  last_out: Released;
  cut: boolean;                -- the next word must start a block

-- CHANNELS
procedure push(var channel: Channel; message: Message);
begin
  assert channel.count < CHANNEL_DEPTH "channel overflow";
  channel.queue[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: Channel);
begin
  for i: ChannelIndex do
    if i < channel.count - 1 then
      channel.queue[i] := channel.queue[i + 1];
    end;
  end;
  undefine channel.queue[channel.count - 1];
  channel.count := channel.count - 1;
end;

function room(channel: Channel; needed: ChannelCount): boolean;
begin
  return channel.count + needed <= CHANNEL_DEPTH;
end;

function in_flight(channel: Channel; kind: MessageKind): ChannelCount;
var
  count: ChannelCount;
begin
  count := 0;
  for i: ChannelIndex do
    if i < channel.count then
      if channel.queue[i].kind = kind then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- BLOCK NUMBERS
function older(block: BlockId): BlockId;
begin
  return (block + BLOCK_IDS - 1) % BLOCK_IDS;
end;

-- A released word only needs to be told apart from the words next to it, so
-- its block number stops at OLDEST (four or more blocks back) instead of
-- wrapping round.
function older_released(block: BlockId): BlockId;
begin
  if block = OLDEST then
    return OLDEST;
  end;
  return older(block);
end;

procedure renumber_channel(var channel: Channel);
begin
  for i: ChannelIndex do
    if i < channel.count then
      if channel.queue[i].kind = REL_WORD then
        channel.queue[i].block := older_released(channel.queue[i].block);
      elsif !isundefined(channel.queue[i].block) then
        channel.queue[i].block := older(channel.queue[i].block);
      end;
    end;
  end;
end;

-- Block numbers are kept relative to the next block to fall due, which is
-- always block 0 and entry 0, so that states differing only by a rotation of
-- the block numbers are one state.
procedure renumber();
var
  first: Entry;
begin
  renumber_channel(down);
  renumber_channel(up);

  fill_block := older(fill_block);
  for s: SlotId do
    if !isundefined(slot_owner[s]) then
      slot_owner[s] := older(slot_owner[s]);
    end;
    for w: SampleWord do
      if !isundefined(slot_data[s][w]) then
        slot_data[s][w] := older(slot_data[s][w]);
      end;
    end;
  end;

  first := entry[0];
  for e: 0..ENTRIES - 2 do
    entry[e] := entry[e + 1];
  end;
  entry[ENTRIES - 1] := first;
  for e: EntryId do
    for w: BitWord do
      if !isundefined(entry[e].data[w].block) then
        entry[e].data[w].block := older(entry[e].data[w].block);
      end;
    end;
  end;
  if !isundefined(send_block) then
    send_block := older(send_block);
  end;

  for p: 0..SLOTS - 1 do
    if p < pending_count then
      pending[p].block := older(pending[p].block);
    end;
  end;
  for i: SubId do
    if sub[i].phase != IDLE then
      sub[i].block := older(sub[i].block);
    end;
  end;

  for i: 0..CREDITS - 1 do
    if !isundefined(fifo[i].block) then
      fifo[i].block := older_released(fifo[i].block);
    end;
  end;
  if !isundefined(last_out.block) then
    last_out.block := older_released(last_out.block);
  end;
end;

-- HELPERS
procedure clear_entry(e: EntryId);
begin
  undefine entry[e].final_pass;
  undefine entry[e].data;
end;

procedure idle_sub(i: SubId);
begin
  undefine sub[i];
  sub[i].phase := IDLE;
end;

function lane_slot(s: SlotId): boolean;
begin
  return !isundefined(slot_owner[s]) & (isundefined(fill_slot) | fill_slot != s);
end;

-- START
startstate "reset"
begin
  undefine down;
  undefine up;
  down.count := 0;
  up.count := 0;

  fill_block := 0;
  undefine fill_slot;
  undefine slot_owner;
  undefine slot_data;

  for e: EntryId do
    entry[e].full := false;
    entry[e].discard := false;
    clear_entry(e);
  end;
  sending := false;
  undefine send_block;
  undefine send_word;
  credits := CREDITS;
  tx_seen := false;

  undefine pending;
  pending_count := 0;
  for i: SubId do
    idle_sub(i);
  end;
  undefine outstanding;
  outstanding_count := 0;

  tx_reset := false;
  undefine fifo;
  fifo_count := 0;
  undefine last_out;
  cut := true;
end;

-- SAMPLE BUFFER
-- The release latency rule (L + 136) / 128 <= 2N lets at most 2N - 2 blocks
-- complete after block k and before T(k). A late block has ended before the
-- block four later completes, so that no entry holds two blocks.
rule "block complete"
  !isundefined(fill_slot)
  & fill_block <= SLOTS - 2
  & !entry[fill_block % ENTRIES].discard
  & room(down, 1)
==>
var
  message: Message;
begin
  for w: SampleWord do
    if w > 0 then
      slot_data[fill_slot][w] := fill_block;
    end;
  end;

  undefine message;
  message.kind := BLK_READY;
  message.slot := fill_slot;
  message.block := fill_block;
  push(down, message);

  fill_block := fill_block + 1;
  undefine fill_slot;
end;

ruleset s: SlotId do
  rule "warm-up copy written"
    isundefined(fill_slot) & isundefined(slot_owner[s])
  ==>
  begin
    fill_slot := s;
    slot_owner[s] := fill_block;
    slot_data[s][0] := fill_block;
  end;
end;

-- RELEASE BUFFER
-- Two releases never overlap, because a block is sent within its 128 cycles.
rule "block falls due"
  fill_block > 0 & !sending
==>
begin
  if entry[0].full then
    entry[0].full := false;
    if tx_seen then
      clear_entry(0);
    else
      for w: BitWord do
        assert entry[0].data[w].block = 0 & entry[0].data[w].pass = entry[0].final_pass
          "entry holds a word that is not from the final pass of its block";
      end;
      sending := true;
      send_block := 0;
      send_word := 0;
    end;
  else
    entry[0].discard := true;
  end;
  renumber();
end;

rule "released word sent"
  sending & credits > 0 & !tx_seen & room(down, 1)
==>
var
  message: Message;
  e: EntryId;
begin
  e := send_block % ENTRIES;
  assert entry[e].data[send_word].block = send_block
    & entry[e].data[send_word].pass = entry[e].final_pass
    "released word overwritten before it was sent";

  undefine message;
  message.kind := REL_WORD;
  message.block := send_block;
  message.bit_word := send_word;
  push(down, message);
  credits := credits - 1;

  if send_word = BIT_WORDS - 1 then
    clear_entry(e);
    sending := false;
    undefine send_block;
    undefine send_word;
  else
    send_word := send_word + 1;
  end;
end;

-- TOP RECEIVE
rule "top takes a lane message"
  up.count > 0
==>
var
  message: Message;
  e: EntryId;
begin
  message := up.queue[0];
  pop(up);

  switch message.kind
  case BITS:
    e := message.block % ENTRIES;
    assert !entry[e].full "bit word written over a complete block";
    assert !(sending & send_block % ENTRIES = e) "bit word written over a block being sent";
    for w: BitWord do
      if !isundefined(entry[e].data[w].block) then
        assert entry[e].data[w].block = message.block "bit word written into an entry held by another block";
      end;
    end;
    entry[e].data[message.bit_word].block := message.block;
    entry[e].data[message.bit_word].pass := message.pass;
    if message.bit_word = BIT_WORDS - 1 then
      if entry[e].discard then
        entry[e].discard := false;
        clear_entry(e);
      else
        entry[e].full := true;
        entry[e].final_pass := message.pass;
      end;
    end;

  case BLK_FREE:
    assert lane_slot(message.slot) "blk_free for a slot that the lane does not hold";
    undefine slot_owner[message.slot];
    undefine slot_data[message.slot];

  -- While rel_tx_reset is high the credits are held at their reset value.
  case REL_CREDIT:
    if !tx_seen then
      assert credits < CREDITS "credit returned above the FIFO depth";
      credits := credits + 1;
    end;

  case REL_TX_RESET:
    assert message.level != tx_seen "rel_tx_reset edge repeated";
    tx_seen := message.level;
    if message.level then
      if sending then
        clear_entry(send_block % ENTRIES);
      end;
      sending := false;
      undefine send_block;
      undefine send_word;
    else
      credits := CREDITS;
    end;

  else
    error "top received a message of its own";
  end;
end;

-- LANE RECEIVE
rule "lane takes a top message"
  down.count > 0
==>
var
  message: Message;
  i: SubId;
begin
  message := down.queue[0];
  pop(down);

  switch message.kind
  case BLK_READY:
    assert pending_count < SLOTS "pending FIFO overflow";
    pending[pending_count].block := message.block;
    pending[pending_count].slot := message.slot;
    pending_count := pending_count + 1;

  case SMP_RSP:
    assert outstanding_count > 0 & outstanding[0] = message.tag
      "sample word response that no request expects";
    for j: 0..REQUESTS - 1 do
      if j < outstanding_count - 1 then
        outstanding[j] := outstanding[j + 1];
      end;
    end;
    undefine outstanding[outstanding_count - 1];
    outstanding_count := outstanding_count - 1;

    -- A response to a request made before a replay belongs to the attempt
    -- that the replay ended, and is dropped.
    i := message.tag;
    assert sub[i].phase != IDLE "sample word for an idle sub-modulator";
    if sub[i].stale > 0 then
      sub[i].stale := sub[i].stale - 1;
    else
      assert message.block = sub[i].block "sample word from another block";
      assert message.sample_word = sub[i].received "sample word out of order";
      sub[i].received := sub[i].received + 1;
      if sub[i].phase = READ & sub[i].received = FETCHED then
        sub[i].phase := RUN;
      end;
    end;

  -- Words that reach a gearbox in reset are dropped.
  case REL_WORD:
    if !tx_reset then
      assert fifo_count < CREDITS "released word overflows the gearbox FIFO";
      fifo[fifo_count].block := message.block;
      fifo[fifo_count].word := message.bit_word;
      fifo_count := fifo_count + 1;
    end;

  else
    error "lane received a message of its own";
  end;
end;

-- LANE SCHEDULER
ruleset i: SubId do

  rule "dispatch"
    pending_count > 0 & sub[i].phase = IDLE
  ==>
  begin
    sub[i].phase := READ;
    sub[i].block := pending[0].block;
    sub[i].slot := pending[0].slot;
    sub[i].pass := 0;
    sub[i].requested := 0;
    sub[i].received := 0;
    sub[i].sent := 0;
    sub[i].stale := 0;

    for p: 0..SLOTS - 2 do
      pending[p] := pending[p + 1];
    end;
    undefine pending[SLOTS - 1];
    pending_count := pending_count - 1;
  end;

  -- The top answers in request order, so a request is read in the step that
  -- makes it and only its response travels.
  rule "sample word requested"
    sub[i].phase != IDLE
    & sub[i].requested < SAMPLE_WORDS
    & (sub[i].requested < FETCHED | sub[i].phase = RUN)
    & outstanding_count < REQUESTS
    & room(down, 1)
  ==>
  var
    message: Message;
  begin
    assert lane_slot(sub[i].slot) "sample word request for a slot that the lane does not hold";
    undefine message;
    message.kind := SMP_RSP;
    message.tag := i;
    message.block := slot_data[sub[i].slot][sub[i].requested];
    message.sample_word := sub[i].requested;
    push(down, message);

    outstanding[outstanding_count] := i;
    outstanding_count := outstanding_count + 1;
    sub[i].requested := sub[i].requested + 1;
  end;

  rule "bit word sent"
    sub[i].phase = RUN & sub[i].sent < BIT_WORDS - 1 & room(up, 1)
  ==>
  var
    message: Message;
  begin
    undefine message;
    message.kind := BITS;
    message.block := sub[i].block;
    message.bit_word := sub[i].sent;
    message.pass := sub[i].pass;
    push(up, message);
    sub[i].sent := sub[i].sent + 1;
  end;

  rule "replay admitted"
    sub[i].phase = RUN & sub[i].pass < PASSES - 1
  ==>
  begin
    sub[i].phase := READ;
    sub[i].pass := sub[i].pass + 1;
    sub[i].stale := sub[i].requested - sub[i].received;
    sub[i].requested := 0;
    sub[i].received := 0;
    sub[i].sent := 0;
  end;

  rule "final pass ends"
    sub[i].phase = RUN
    & sub[i].sent = BIT_WORDS - 1
    & sub[i].received = SAMPLE_WORDS
    & sub[i].stale = 0
    & room(up, 1)
  ==>
  var
    message: Message;
  begin
    undefine message;
    message.kind := BITS;
    message.block := sub[i].block;
    message.bit_word := BIT_WORDS - 1;
    message.pass := sub[i].pass;
    push(up, message);
    sub[i].phase := DONE;
  end;

  rule "slot released"
    sub[i].phase = DONE & room(up, 1)
  ==>
  var
    message: Message;
  begin
    undefine message;
    message.kind := BLK_FREE;
    message.slot := sub[i].slot;
    push(up, message);
    idle_sub(i);
  end;

end;

-- GEARBOX
rule "gearbox sends a word"
  !tx_reset & fifo_count > 0 & room(up, 1)
==>
var
  message: Message;
begin
  if cut then
    assert fifo[0].word = 0 "block sent from the middle";
  elsif last_out.word = BIT_WORDS - 1 then
    assert fifo[0].word = 0 & (fifo[0].block != last_out.block | fifo[0].block = OLDEST)
      "block sent twice or out of order";
  else
    assert fifo[0].block = last_out.block & fifo[0].word = last_out.word + 1
      "words sent out of order";
  end;
  last_out := fifo[0];
  cut := false;

  for j: 0..CREDITS - 1 do
    if j < CREDITS - 1 then
      fifo[j] := fifo[j + 1];
    end;
  end;
  undefine fifo[CREDITS - 1];
  fifo_count := fifo_count - 1;

  undefine message;
  message.kind := REL_CREDIT;
  push(up, message);
end;

rule "gearbox enters reset"
  !tx_reset & room(up, 1)
==>
var
  message: Message;
begin
  tx_reset := true;
  undefine fifo;
  fifo_count := 0;
  undefine last_out;
  cut := true;

  undefine message;
  message.kind := REL_TX_RESET;
  message.level := true;
  push(up, message);
end;

-- rel_tx_reset stays high until every word that the release buffer read
-- before it saw the rise has reached the gearbox and been dropped.
rule "gearbox leaves reset"
  tx_reset & tx_seen
  & in_flight(down, REL_WORD) = 0
  & in_flight(up, REL_TX_RESET) = 0
  & room(up, 1)
==>
var
  message: Message;
begin
  tx_reset := false;

  undefine message;
  message.kind := REL_TX_RESET;
  message.level := false;
  push(up, message);
end;

-- OWNERSHIP
invariant "a busy sub-modulator holds its slot"
  forall i: SubId do
    sub[i].phase != IDLE -> (lane_slot(sub[i].slot) & slot_owner[sub[i].slot] = sub[i].block)
  end;

invariant "a pending block holds its slot"
  forall p: 0..SLOTS - 1 do
    p < pending_count -> (lane_slot(pending[p].slot) & slot_owner[pending[p].slot] = pending[p].block)
  end;

invariant "two sub-modulators never hold one slot"
  forall i: SubId do
    forall j: SubId do
      (i != j & sub[i].phase != IDLE & sub[j].phase != IDLE) -> sub[i].slot != sub[j].slot
    end
  end;

invariant "an entry is never both full and marked for discard"
  forall e: EntryId do
    !(entry[e].full & entry[e].discard)
  end;

-- CREDITS
invariant "release credits are conserved"
  (!tx_reset & !tx_seen & in_flight(up, REL_TX_RESET) = 0) ->
    credits + in_flight(down, REL_WORD) + fifo_count + in_flight(up, REL_CREDIT)
      = CREDITS;

-- PROGRESS
liveness "a block can always be sent with every sub-modulator idle"
  sending & forall i: SubId do sub[i].phase = IDLE end;
