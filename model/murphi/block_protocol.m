-- SIZES
const
  SUBMODS: 2;
  SLOTS: 4;                  -- 2 * SUBMODS
  ENTRIES: 4;                -- release entries, block number on the wire modulo 4
  BLOCK_IDS: 8;              -- model block ids, so that blocks k and k + 4 differ
  SAMPLE_WORDS: 2;           -- word 0 is the warm-up copy
  BIT_WORDS: 3;              -- the last word plays the part of word 7
  PASSES: 2;                 -- first attempt and one replay
  SAMPLE_CREDITS: 2;
  FIFO_DEPTH: 2;             -- gearbox FIFO, so also the release credits
  CHANNEL_DEPTH: 4;

type
  SubId: 0..SUBMODS - 1;
  SlotId: 0..SLOTS - 1;
  BlockId: 0..BLOCK_IDS - 1;
  EntryId: 0..ENTRIES - 1;
  SampleWord: 0..SAMPLE_WORDS - 1;
  BitWord: 0..BIT_WORDS - 1;
  PassId: 0..PASSES - 1;
  ChannelIndex: 0..CHANNEL_DEPTH - 1;
  ChannelCount: 0..CHANNEL_DEPTH;

  MessageKind: enum {
    BLK_READY, SMP_RSP, REL_WORD,
    SMP_REQ, BITS, BLK_FREE, REL_CREDIT, REL_TX_RESET
  };

  -- block and pass are the data tags that the checks follow, the
  -- hardware carries only the block number modulo 4
  Message: record
    kind: MessageKind;
    slot: SlotId;
    block: BlockId;
    sample_word: SampleWord;
    bit_word: BitWord;
    pass: PassId;
    tag: SubId;
    level: boolean;
  end;

  Channel: record
    count: ChannelCount;
    queue: array [ChannelIndex] of Message;
  end;

  Tag: record
    block: BlockId;
    pass: PassId;
  end;

  Entry: record
    full: boolean;
    discard: boolean;
    discard_block: BlockId;
    final_pass: PassId;
    word: array [BitWord] of Tag;
  end;

  SubState: enum {IDLE, READ, RUN};

  SubModulator: record
    state: SubState;
    block: BlockId;
    slot: SlotId;
    pass: PassId;
    requested: 0..SAMPLE_WORDS;
    received: 0..SAMPLE_WORDS;
    sent: 0..BIT_WORDS;
  end;

  Pending: record
    slot: SlotId;
    block: BlockId;
  end;

  Request: record
    slot: SlotId;
    word: SampleWord;
    tag: SubId;
  end;

  Transmitted: record
    block: BlockId;
    word: BitWord;
  end;

var
  -- CHANNELS
  down: Channel;             -- top to lane
  up: Channel;               -- lane to top

  -- SAMPLE BUFFER
  slot_owner: array [SlotId] of BlockId;
  slot_data: array [SlotId] of array [SampleWord] of BlockId;
  fill_slot: SlotId;
  fill_word: 0..SAMPLE_WORDS;
  fill_block: BlockId;

  -- RELEASE BUFFER
  entry: array [EntryId] of Entry;
  due_block: BlockId;
  sending: boolean;
  send_block: BlockId;
  send_word: BitWord;
  credits: 0..FIFO_DEPTH;
  tx_reset_seen: boolean;

  -- LANE SCHEDULER
  pending: array [0..SLOTS - 1] of Pending;
  pending_count: 0..SLOTS;
  sub: array [SubId] of SubModulator;
  outstanding: array [0..SAMPLE_CREDITS - 1] of Request;
  outstanding_count: 0..SAMPLE_CREDITS;

  -- GEARBOX
  tx_reset: boolean;
  fifo: array [0..FIFO_DEPTH - 1] of Tag;
  fifo_count: 0..FIFO_DEPTH;
  fifo_word: array [0..FIFO_DEPTH - 1] of BitWord;
  credit_owed: 0..FIFO_DEPTH;
  last_sent: Transmitted;
  cut: boolean;              -- a reset may have stopped a block mid-way

-- HELPERS
function distance(newer: BlockId; older: BlockId): BlockId;
begin
  return (newer - older + BLOCK_IDS) % BLOCK_IDS;
end;

function entry_of(block: BlockId): EntryId;
begin
  return block % ENTRIES;
end;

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
  channel.count := channel.count - 1;
  undefine channel.queue[channel.count];
end;

function room(channel: Channel; needed: ChannelCount): boolean;
begin
  return channel.count + needed <= CHANNEL_DEPTH;
end;

function rel_words_in_flight(): ChannelCount;
var
  count: ChannelCount;
begin
  count := 0;
  for i: ChannelIndex do
    if i < down.count then
      if down.queue[i].kind = REL_WORD then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function credits_in_flight(): ChannelCount;
var
  count: ChannelCount;
begin
  count := 0;
  for i: ChannelIndex do
    if i < up.count then
      if up.queue[i].kind = REL_CREDIT then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function reset_in_flight(): boolean;
begin
  return exists i: ChannelIndex do
    i < up.count & up.queue[i].kind = REL_TX_RESET
  end;
end;

procedure allocate();
var
  found: boolean;
begin
  found := false;
  for s: SlotId do
    if !found & isundefined(slot_owner[s]) then
      found := true;
      fill_slot := s;
      slot_owner[s] := fill_block;
      slot_data[s][0] := fill_block;
      fill_word := 1;
    end;
  end;
end;

procedure free_slot(s: SlotId);
begin
  undefine slot_owner[s];
  undefine slot_data[s];
end;

procedure idle_sub(i: SubId);
begin
  sub[i].state := IDLE;
  undefine sub[i].block;
  undefine sub[i].slot;
  undefine sub[i].pass;
  undefine sub[i].requested;
  undefine sub[i].received;
  undefine sub[i].sent;
end;

-- START
startstate "reset"
begin
  undefine down;
  undefine up;
  down.count := 0;
  up.count := 0;

  undefine slot_owner;
  undefine slot_data;
  fill_block := 0;
  allocate();

  for e: EntryId do
    entry[e].full := false;
    entry[e].discard := false;
    undefine entry[e].discard_block;
    undefine entry[e].final_pass;
    undefine entry[e].word;
  end;
  due_block := 0;
  sending := false;
  undefine send_block;
  undefine send_word;
  credits := FIFO_DEPTH;
  tx_reset_seen := false;

  undefine pending;
  pending_count := 0;
  for i: SubId do
    idle_sub(i);
  end;
  undefine outstanding;
  outstanding_count := 0;

  tx_reset := false;
  undefine fifo;
  undefine fifo_word;
  fifo_count := 0;
  credit_owed := 0;
  undefine last_sent;
  cut := true;
end;

-- SAMPLE BUFFER
rule "sample word written"
  !isundefined(fill_slot) & fill_word < SAMPLE_WORDS
==>
begin
  slot_data[fill_slot][fill_word] := fill_block;
  fill_word := fill_word + 1;
end;

-- Block k is completed only after block k - 3 fell due, because
-- T(k) = R(k) + L comes before R(k + 2N - 1) whenever L meets the
-- slot rule (L + 136) / 128 <= 2N. A late block k - 4 must also have
-- ended, because its entry cannot tell it from block k.
rule "block complete, blk_ready sent"
  !isundefined(fill_slot) & fill_word = SAMPLE_WORDS
  & distance(fill_block, due_block) <= SLOTS - 2
  & !entry[entry_of(fill_block)].discard
  & room(down, 1)
==>
var
  message: Message;
begin
  undefine message;
  message.kind := BLK_READY;
  message.slot := fill_slot;
  message.block := fill_block;
  push(down, message);

  fill_block := (fill_block + 1) % BLOCK_IDS;
  undefine fill_slot;
  undefine fill_word;
  allocate();
end;

rule "late slot allocation"
  isundefined(fill_slot)
  & exists s: SlotId do isundefined(slot_owner[s]) end
==>
begin
  allocate();
end;

-- RELEASE BUFFER
-- Block k + 1 falls due only after block k has been sent, because the
-- gearbox drains at line rate and two releases never overlap.
rule "block falls due"
  due_block != fill_block & !sending
==>
var
  e: EntryId;
begin
  e := entry_of(due_block);
  assert !entry[e].discard "discard mark of an older block still set";

  if tx_reset_seen then
    if entry[e].full then
      entry[e].full := false;
      undefine entry[e].final_pass;
      undefine entry[e].word;
    else
      entry[e].discard := true;
      entry[e].discard_block := due_block;
    end;
  elsif entry[e].full then
    for w: BitWord do
      assert entry[e].word[w].block = due_block
        & entry[e].word[w].pass = entry[e].final_pass
        "released entry holds a word that is not from the final pass";
    end;
    entry[e].full := false;
    sending := true;
    send_block := due_block;
    send_word := 0;
  else
    entry[e].discard := true;
    entry[e].discard_block := due_block;
  end;

  due_block := (due_block + 1) % BLOCK_IDS;
end;

rule "released word sent"
  sending & credits > 0 & !tx_reset_seen & room(down, 1)
==>
var
  message: Message;
  e: EntryId;
begin
  e := entry_of(send_block);
  assert entry[e].word[send_word].block = send_block
    & entry[e].word[send_word].pass = entry[e].final_pass
    "released word overwritten before it was sent";

  undefine message;
  message.kind := REL_WORD;
  message.block := send_block;
  message.pass := entry[e].final_pass;
  message.bit_word := send_word;
  push(down, message);
  credits := credits - 1;

  if send_word = BIT_WORDS - 1 then
    sending := false;
    undefine send_block;
    undefine send_word;
    undefine entry[e].final_pass;
    undefine entry[e].word;
  else
    send_word := send_word + 1;
  end;
end;

-- TOP RECEIVE
rule "top takes a lane message"
  up.count > 0
  & (up.queue[0].kind != SMP_REQ | room(down, 1))
==>
var
  message: Message;
  reply: Message;
  e: EntryId;
begin
  message := up.queue[0];
  pop(up);

  switch message.kind
  case SMP_REQ:
    assert !isundefined(slot_owner[message.slot])
      & (isundefined(fill_slot) | fill_slot != message.slot)
      "sample request for a slot that the lane does not own";
    undefine reply;
    reply.kind := SMP_RSP;
    reply.tag := message.tag;
    reply.block := slot_data[message.slot][message.sample_word];
    push(down, reply);

  case BITS:
    e := entry_of(message.block);
    assert !entry[e].full "bit word for an entry that is still full";
    assert !entry[e].discard | entry[e].discard_block = message.block
      "bit word aliases a late block that has not ended";
    entry[e].word[message.bit_word].block := message.block;
    entry[e].word[message.bit_word].pass := message.pass;
    if message.bit_word = BIT_WORDS - 1 then
      if entry[e].discard then
        entry[e].discard := false;
        undefine entry[e].discard_block;
        undefine entry[e].word;
      else
        entry[e].full := true;
        entry[e].final_pass := message.pass;
      end;
    end;

  case BLK_FREE:
    assert !isundefined(slot_owner[message.slot])
      & (isundefined(fill_slot) | fill_slot != message.slot)
      "blk_free for a slot that the lane does not own";
    free_slot(message.slot);

  -- Credits that arrive while the gearbox is in reset are dropped,
  -- because the count is set to four when rel_tx_reset falls.
  case REL_CREDIT:
    if !tx_reset_seen then
      assert credits < FIFO_DEPTH "credit above the FIFO depth";
      credits := credits + 1;
    end;

  case REL_TX_RESET:
    assert message.level != tx_reset_seen "rel_tx_reset edge repeated";
    tx_reset_seen := message.level;
    if message.level then
      if sending then
        undefine entry[entry_of(send_block)].final_pass;
        undefine entry[entry_of(send_block)].word;
      end;
      sending := false;
      undefine send_block;
      undefine send_word;
    else
      credits := FIFO_DEPTH;
    end;

  else
    error "top received a top-to-lane message";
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
    pending[pending_count].slot := message.slot;
    pending[pending_count].block := message.block;
    pending_count := pending_count + 1;

  case SMP_RSP:
    assert outstanding_count > 0 & outstanding[0].tag = message.tag
      "sample response that no request expects";
    i := message.tag;
    assert sub[i].state = READ & outstanding[0].slot = sub[i].slot
      "sample response for a sub-modulator that is not reading";
    assert message.block = sub[i].block
      "sample word from another block";
    for j: 0..SAMPLE_CREDITS - 2 do
      if j < outstanding_count - 1 then
        outstanding[j] := outstanding[j + 1];
      end;
    end;
    outstanding_count := outstanding_count - 1;
    undefine outstanding[outstanding_count];
    sub[i].received := sub[i].received + 1;
    if sub[i].received = SAMPLE_WORDS then
      sub[i].state := RUN;
      undefine sub[i].requested;
      undefine sub[i].received;
      sub[i].sent := 0;
    end;

  -- Words that reach a gearbox in reset are dropped.
  case REL_WORD:
    if !tx_reset then
      assert fifo_count < FIFO_DEPTH "released word overflows the gearbox FIFO";
      fifo[fifo_count].block := message.block;
      fifo[fifo_count].pass := message.pass;
      fifo_word[fifo_count] := message.bit_word;
      fifo_count := fifo_count + 1;
    end;

  else
    error "lane received a lane-to-top message";
  end;
end;

-- LANE SCHEDULER
rule "dispatch"
  pending_count > 0 & exists i: SubId do sub[i].state = IDLE end
==>
var
  chosen: SubId;
  found: boolean;
begin
  found := false;
  for i: SubId do
    if !found & sub[i].state = IDLE then
      found := true;
      chosen := i;
    end;
  end;

  sub[chosen].state := READ;
  sub[chosen].slot := pending[0].slot;
  sub[chosen].block := pending[0].block;
  sub[chosen].pass := 0;
  sub[chosen].requested := 0;
  sub[chosen].received := 0;

  for j: 0..SLOTS - 2 do
    if j < pending_count - 1 then
      pending[j] := pending[j + 1];
    end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

ruleset i: SubId do

  rule "sample word requested"
    sub[i].state = READ & sub[i].requested < SAMPLE_WORDS
    & outstanding_count < SAMPLE_CREDITS & room(up, 1)
  ==>
  var
    message: Message;
  begin
    undefine message;
    message.kind := SMP_REQ;
    message.slot := sub[i].slot;
    message.sample_word := sub[i].requested;
    message.tag := i;
    push(up, message);

    outstanding[outstanding_count].slot := sub[i].slot;
    outstanding[outstanding_count].word := sub[i].requested;
    outstanding[outstanding_count].tag := i;
    outstanding_count := outstanding_count + 1;
    sub[i].requested := sub[i].requested + 1;
  end;

  rule "bit word sent"
    sub[i].state = RUN & sub[i].sent < BIT_WORDS - 1 & room(up, 1)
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
    sub[i].state = RUN & sub[i].pass < PASSES - 1
  ==>
  begin
    sub[i].state := READ;
    sub[i].pass := sub[i].pass + 1;
    sub[i].requested := 0;
    sub[i].received := 0;
    undefine sub[i].sent;
  end;

  rule "final pass ends"
    sub[i].state = RUN & sub[i].sent = BIT_WORDS - 1 & room(up, 2)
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

    undefine message;
    message.kind := BLK_FREE;
    message.slot := sub[i].slot;
    push(up, message);

    idle_sub(i);
  end;

end;

-- GEARBOX
rule "gearbox sends a word"
  !tx_reset & fifo_count > 0
==>
begin
  if !cut then
    if last_sent.word = BIT_WORDS - 1 then
      assert fifo_word[0] = 0
        & distance(fifo[0].block, last_sent.block) >= 1
        & distance(fifo[0].block, last_sent.block) <= ENTRIES - 1
        "block sent out of order";
    else
      assert fifo[0].block = last_sent.block & fifo_word[0] = last_sent.word + 1
        "word sent out of order";
    end;
  else
    assert fifo_word[0] = 0 "block sent without its first word";
  end;
  last_sent.block := fifo[0].block;
  last_sent.word := fifo_word[0];
  cut := false;

  for j: 0..FIFO_DEPTH - 2 do
    if j < fifo_count - 1 then
      fifo[j] := fifo[j + 1];
      fifo_word[j] := fifo_word[j + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  undefine fifo_word[fifo_count];
  credit_owed := credit_owed + 1;
end;

rule "rel_credit sent"
  !tx_reset & credit_owed > 0 & room(up, 1)
==>
var
  message: Message;
begin
  undefine message;
  message.kind := REL_CREDIT;
  push(up, message);
  credit_owed := credit_owed - 1;
end;

rule "clk_tx reset asserted"
  !tx_reset & room(up, 1)
==>
var
  message: Message;
begin
  tx_reset := true;
  undefine fifo;
  undefine fifo_word;
  fifo_count := 0;
  credit_owed := 0;
  undefine last_sent;
  cut := true;

  undefine message;
  message.kind := REL_TX_RESET;
  message.level := true;
  push(up, message);
end;

-- rel_tx_reset falls only after every word that the release buffer sent
-- before it saw the rise has reached the gearbox, which the minimum
-- reset lengths guarantee for the two-cycle round trip of the ports.
rule "clk_tx reset released"
  tx_reset & tx_reset_seen & !reset_in_flight()
  & rel_words_in_flight() = 0 & room(up, 1)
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
invariant "a slot is owned by one block"
  forall i: SubId do
    sub[i].state != IDLE ->
      (!isundefined(slot_owner[sub[i].slot])
       & slot_owner[sub[i].slot] = sub[i].block
       & (isundefined(fill_slot) | fill_slot != sub[i].slot)
       & forall j: SubId do
           j != i & sub[j].state != IDLE -> sub[j].slot != sub[i].slot
         end)
  end;

invariant "a pending block owns its slot"
  forall p: 0..SLOTS - 1 do
    p < pending_count ->
      (!isundefined(slot_owner[pending[p].slot])
       & slot_owner[pending[p].slot] = pending[p].block
       & (isundefined(fill_slot) | fill_slot != pending[p].slot))
  end;

-- CREDITS
invariant "release credits are never lost"
  (!tx_reset & !tx_reset_seen & !reset_in_flight()) ->
    credits + rel_words_in_flight() + fifo_count + credit_owed
      + credits_in_flight() = FIFO_DEPTH;

-- PROGRESS
liveness "blocks keep falling due"
  due_block = 0 & !sending;

liveness "credits come back"
  credits = FIFO_DEPTH | tx_reset_seen;
