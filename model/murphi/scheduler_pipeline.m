-- SIZES
const
  SUBMODS: 2;
  HIT_SETS: 4;                 -- 2 ^ SUBMODS
  SLOTS: 4;                    -- 2 * SUBMODS
  ENTRIES: 4;                  -- release entries, indexed by block number modulo 4
  BLOCK_IDS: 8;                -- so that blocks k and k + 4 differ
  BIT_WORDS: 2;                -- the last word plays the part of word 7
  SAMPLE_WORDS: 3;             -- sample words of a pass, 17
  STEPS: 2;                    -- gain steps, so at most one replay
  CREDITS: 2;                  -- gearbox FIFO depth

-- TIMING
-- Times that scale with the block length are shortened (the design's figure
-- follows each one). Port and pipeline delays keep their cycle counts.
  BLOCK_CYCLES: 8;             -- shortest R(k) to R(k + 1), 128
  LATENCY: 23;                 -- L, 1,136
  PROLOGUE: 3;                 -- dispatch to loop cycle 0, 36
  RESTART: PROLOGUE + 1;       -- replay action to loop cycle 0, 37
  LAST_LOOP: 6;                -- 543
  HANDOVER: LAST_LOOP + 1 - PROLOGUE;                 -- first loop cycle beside the next prologue, 508
  FIRST_REPLAY: 3;             -- first action cycle that can replay, on x[1]
  BIT_WORD_LOOP: 3;            -- loop cycle that completes bit word 0, 95
  WORD_PATH: 5;                -- last loop cycle to a full flag seen by the release, the longest bit writer wait included, 10
  REPLAY_TIME: RESTART + LAST_LOOP + WORD_PATH;       -- 590, which the design's 593 exceeds by three
  FIRST_TIME: PROLOGUE + LAST_LOOP + WORD_PATH;       -- time that a first attempt needs at dispatch
  MIN_LATENCY: 2 + FIRST_TIME;                        -- shortest L at which no block can be late
  WORD_CYCLES: 4;              -- gearbox cycles per word, 16
  RELEASE_DELAY: 2;            -- release RAM read to gearbox FIFO write
  CREDIT_DELAY: 2;             -- gearbox FIFO read to credit at the release buffer
  TX_RESET_CYCLES: 4;          -- shortest time that the gearbox is held in reset

-- SAMPLE WORDS
-- A word asked for in cycle q is answered in q + 1 and can be read from
-- q + 2, where the design answers from q + 9 (requested in q + 1). Word 0 is
-- asked for in prologue cycle 0, word 2 in the loop cycle that reads word 0
-- for the last time.
  WORD1_ASKED: 1;              -- prologue cycle, 16
  WORD0_LAST: 1;               -- loop cycles -1 to 1 read word 0, -2 to 16
  WORD1_LAST: 3;               -- loop cycles 2 to 3 read word 1, 24 to 48
                               -- loop cycles 4 to 6 read word 2, 504 to 528 for word 16

-- RUN SETTINGS
  SHOWN: 1;                    -- covers checked: 1 the hand-over, 2 a hand-over that waits for time, 0 none
  TX_RESETS: 1;                -- 0 keeps the gearbox out of reset
  PROGRESS: 1;                 -- 0 leaves the progress properties to another run

type
  SubId: 0..SUBMODS - 1;
  HitSet: 0..HIT_SETS - 1;
  SlotId: 0..SLOTS - 1;
  EntryId: 0..ENTRIES - 1;
  BlockId: 0..BLOCK_IDS - 1;
  BitWord: 0..BIT_WORDS - 1;
  SampleWord: 0..SAMPLE_WORDS - 1;
  Step: 0..STEPS - 1;
  Remaining: 0..LATENCY;

  Ready: record
    block: BlockId;
    slot: SlotId;
  end;

  -- in_time is not hardware: it records that the block was dispatched with
  -- time for a whole first attempt
  BitWordTag: record
    block: BlockId;
    word: BitWord;
    step: Step;
    in_time: boolean;
  end;

  Stored: record
    block: BlockId;
    step: Step;
  end;

  Entry: record
    full: boolean;
    discard: boolean;
    final_step: Step;
    data: array [BitWord] of Stored;
  end;

  Released: record
    block: BlockId;
    word: BitWord;
  end;

  Attempt: record
    active: boolean;
    count: 0..LAST_LOOP;       -- prologue cycle or loop cycle
    step: Step;
    block: BlockId;
    slot: SlotId;
    remaining: Remaining;      -- T(k) - c, held at zero
    in_time: boolean;
  end;

  -- block is not hardware: it records whose word an entry or answer holds
  SampleTag: record
    block: BlockId;
    word: SampleWord;
  end;

  -- The prologue of the next block runs beside the loop of the block
  -- before. An entry's tag is dropped after its last read, so that an
  -- answer written over a word still to be read is seen at once.
  SubModulator: record
    prologue: Attempt;
    running: Attempt;
    tail: 0..2;                -- cycles since the loop stopped, while H[542] and H[543] still act
    fill_parity: boolean;      -- entry swap of the block last dispatched
    loop_parity: boolean;      -- and of the block in the loop
    entry: array [0..1] of SampleTag;
    answer: SampleTag;         -- answered in the next cycle
  end;

  Pending: record
    block: BlockId;
    slot: SlotId;
    remaining: Remaining;
  end;

var
  -- SAMPLE BUFFER
  fill_block: BlockId;
  fill_slot: SlotId;           -- undefined while the copy waits for a slot
  fill_left: 1..BLOCK_CYCLES - 1;
  slot_owner: array [SlotId] of BlockId;
  ready_port: Ready;
  free_port: SlotId;
  free_seen: SlotId;

  -- RELEASE BUFFER
  time_left: array [EntryId] of 0..LATENCY - 1;
  entry: array [EntryId] of Entry;
  sending: boolean;
  send_block: BlockId;
  send_word: BitWord;
  credits: 0..CREDITS;
  bits_port: BitWordTag;
  bits_seen: BitWordTag;
  tx_seen: boolean;
  release_pipe: array [0..RELEASE_DELAY - 1] of Released;
  credit_pipe: array [0..CREDIT_DELAY - 1] of boolean;

  -- LANE SCHEDULER
  pending: array [0..SLOTS - 1] of Pending;
  pending_count: 0..SLOTS;
  sub: array [SubId] of SubModulator;
  word_wait: array [SubId] of BitWordTag;
  free_wait: array [SubId] of SlotId;

  -- GEARBOX
  tx_reset: boolean;
  reset_left: 0..TX_RESET_CYCLES - 1;
  fifo: array [0..CREDITS - 1] of Released;
  fifo_count: 0..CREDITS;
  word_left: 0..WORD_CYCLES - 1;
  last_out: Released;
  cut: boolean;                -- the next word must start a block

-- HELPERS
function hit(hits: HitSet; i: SubId): boolean;
var
  rest: HitSet;
begin
  rest := hits;
  for j: SubId do
    if j < i then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function may_replay(i: SubId): boolean;
begin
  return sub[i].running.active
    & sub[i].running.count >= FIRST_REPLAY
    & sub[i].running.step < STEPS - 1
    & sub[i].running.remaining >= REPLAY_TIME;
end;

-- A sub-modulator takes the next block once its loop has stopped, or from
-- loop cycle HANDOVER on when no replay of its block can be admitted.
function can_take(i: SubId): boolean;
begin
  return !sub[i].prologue.active
    & (!sub[i].running.active
       | (sub[i].running.count >= HANDOVER & sub[i].running.remaining < REPLAY_TIME));
end;

function busy(i: SubId): boolean;
begin
  return sub[i].prologue.active | sub[i].running.active;
end;

function word_read(count: 0..LAST_LOOP): SampleWord;
begin
  if count <= WORD0_LAST then
    return 0;
  elsif count <= WORD1_LAST then
    return 1;
  end;
  return 2;
end;

function last_read(count: 0..LAST_LOOP): boolean;
begin
  return count = WORD0_LAST | count = WORD1_LAST | count = LAST_LOOP;
end;

function entry_of(word: SampleWord; parity: boolean): 0..1;
begin
  if (word % 2 = 1) != parity then
    return 1;
  end;
  return 0;
end;

function distance(newer: BlockId; older: BlockId): BlockId;
begin
  return (newer - older + BLOCK_IDS) % BLOCK_IDS;
end;

function count_down(value: Remaining): Remaining;
begin
  if value = 0 then
    return 0;
  end;
  return value - 1;
end;

function older(block: BlockId): BlockId;
begin
  return (block + BLOCK_IDS - 1) % BLOCK_IDS;
end;

-- Block numbers are kept relative to the next block to fall due, which is
-- always block 0 and entry 0, so that states differing only by a rotation of
-- the block numbers are one state.
procedure renumber();
var
  first: Entry;
  first_time: 0..LATENCY - 1;
begin
  fill_block := older(fill_block);
  for s: SlotId do
    if !isundefined(slot_owner[s]) then
      slot_owner[s] := older(slot_owner[s]);
    end;
  end;
  if !isundefined(ready_port.block) then
    ready_port.block := older(ready_port.block);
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

  if isundefined(time_left[0]) then
    undefine first_time;
  else
    first_time := time_left[0];
  end;
  for e: 0..ENTRIES - 2 do
    if isundefined(time_left[e + 1]) then
      undefine time_left[e];
    else
      time_left[e] := time_left[e + 1];
    end;
  end;
  if isundefined(first_time) then
    undefine time_left[ENTRIES - 1];
  else
    time_left[ENTRIES - 1] := first_time;
  end;

  if !isundefined(send_block) then
    send_block := older(send_block);
  end;
  if !isundefined(bits_port.block) then
    bits_port.block := older(bits_port.block);
  end;
  if !isundefined(bits_seen.block) then
    bits_seen.block := older(bits_seen.block);
  end;
  for i: 0..RELEASE_DELAY - 1 do
    if !isundefined(release_pipe[i].block) then
      release_pipe[i].block := older(release_pipe[i].block);
    end;
  end;

  for p: 0..SLOTS - 1 do
    if p < pending_count then
      pending[p].block := older(pending[p].block);
    end;
  end;
  for i: SubId do
    if sub[i].prologue.active then
      sub[i].prologue.block := older(sub[i].prologue.block);
    end;
    if sub[i].running.active then
      sub[i].running.block := older(sub[i].running.block);
    end;
    for e: 0..1 do
      if !isundefined(sub[i].entry[e].block) then
        sub[i].entry[e].block := older(sub[i].entry[e].block);
      end;
    end;
    if !isundefined(sub[i].answer.block) then
      sub[i].answer.block := older(sub[i].answer.block);
    end;
    if !isundefined(word_wait[i].block) then
      word_wait[i].block := older(word_wait[i].block);
    end;
  end;

  for i: 0..CREDITS - 1 do
    if !isundefined(fifo[i].block) then
      fifo[i].block := older(fifo[i].block);
    end;
  end;
  if !isundefined(last_out.block) then
    last_out.block := older(last_out.block);
  end;
end;

procedure ask(i: SubId; block: BlockId; word: SampleWord);
begin
  assert isundefined(sub[i].answer.block) "two sample words of one sub-modulator asked for in one cycle";
  sub[i].answer.block := block;
  sub[i].answer.word := word;
end;

procedure read_word(i: SubId; block: BlockId; word: SampleWord; parity: boolean);
var
  e: 0..1;
begin
  e := entry_of(word, parity);
  assert !isundefined(sub[i].entry[e].block)
    & sub[i].entry[e].block = block & sub[i].entry[e].word = word
    "sample word read from an entry that holds another word";
end;

procedure stop_attempt(var attempt: Attempt);
begin
  undefine attempt;
  attempt.active := false;
end;

-- Only the relation of the two parities counts, so states that differ by
-- a swap of the two entries are one state, and values that nothing reads
-- again are cleared.
procedure canonical(i: SubId);
var
  held: SampleTag;
begin
  if sub[i].fill_parity then
    held := sub[i].entry[0];
    sub[i].entry[0] := sub[i].entry[1];
    sub[i].entry[1] := held;
    sub[i].fill_parity := false;
    sub[i].loop_parity := !sub[i].loop_parity;
  end;
  if !sub[i].running.active then
    sub[i].loop_parity := false;
    if !sub[i].prologue.active then
      sub[i].tail := 0;
    end;
  end;
end;

procedure idle_sub(i: SubId);
begin
  undefine sub[i];
  stop_attempt(sub[i].prologue);
  stop_attempt(sub[i].running);
  sub[i].tail := 0;
  sub[i].fill_parity := false;
  sub[i].loop_parity := false;
end;

procedure clear_entry(e: EntryId);
begin
  undefine entry[e].final_step;
  undefine entry[e].data;
end;

-- CLOCK
procedure clock(progress: boolean; hits: HitSet; toggle: boolean);
var
  found: boolean;
  slot: SlotId;
  new_ready: Ready;
  new_time: boolean;
  new_time_entry: EntryId;

  writing: boolean;
  written: BitWordTag;
  e: EntryId;
  was_full: boolean;
  was_discard: boolean;
  due: boolean;
  send: boolean;
  sent: Released;
  arriving: Released;

  dispatching: boolean;
  chosen: SubId;
  head: Pending;
  restart: Attempt;
  side: 0..1;
  granted: boolean;
  new_bits: BitWordTag;
  new_free: SlotId;
  taken: boolean;
begin
  -- SAMPLE BUFFER
  undefine new_ready;
  new_time := false;
  if isundefined(fill_slot) then
    found := false;
    for s: SlotId do
      if !found & isundefined(slot_owner[s]) then
        found := true;
        slot := s;
      end;
    end;
    if found then
      slot_owner[slot] := fill_block;
      fill_slot := slot;
    end;
  elsif progress then
    if fill_left = 1 then
      new_ready.block := fill_block;
      new_ready.slot := fill_slot;
      new_time := true;
      new_time_entry := fill_block % ENTRIES;
      fill_block := (fill_block + 1) % BLOCK_IDS;
      undefine fill_slot;
      fill_left := BLOCK_CYCLES - 1;
    else
      fill_left := fill_left - 1;
    end;
  end;

  -- A slot is free in the cycle after blk_free is in the top register, so
  -- this cycle's allocation above cannot take it.
  if !isundefined(free_seen) then
    assert !isundefined(slot_owner[free_seen]) "blk_free for a slot that is already free";
    undefine slot_owner[free_seen];
  end;

  -- RELEASE RAM WRITE
  writing := !isundefined(bits_seen.block);
  if writing then
    written := bits_seen;
    e := written.block % ENTRIES;
    assert !entry[e].full "bit word written over a complete block";
    assert !(sending & send_block % ENTRIES = e) "bit word written over a block being sent";
    for w: BitWord do
      if !isundefined(entry[e].data[w].block) then
        assert entry[e].data[w].block = written.block "bit word written into an entry held by another block";
      end;
    end;
    entry[e].data[written.word].block := written.block;
    entry[e].data[written.word].step := written.step;
  end;

  -- SENDING
  send := false;
  undefine sent;
  if sending & tx_seen then
    clear_entry(send_block % ENTRIES);
    sending := false;
    undefine send_block;
    undefine send_word;
  elsif sending & credits > 0 & !writing then
    send := true;
    e := send_block % ENTRIES;
    assert entry[e].data[send_word].block = send_block
      & entry[e].data[send_word].step = entry[e].final_step
      "released word is not from the final pass of its block";
    sent.block := send_block;
    sent.word := send_word;
    if send_word = BIT_WORDS - 1 then
      clear_entry(e);
      sending := false;
      undefine send_block;
      undefine send_word;
    else
      send_word := send_word + 1;
    end;
  end;

  -- BLOCK FALLS DUE
  -- Both flag updates below read the flags as they were at the start of the
  -- cycle.
  due := !isundefined(time_left[0]) & time_left[0] = 0;
  was_full := entry[0].full;
  if writing then
    was_discard := entry[written.block % ENTRIES].discard;
  end;

  if due then
    assert !sending "block falls due while the one before it is still being sent";
    if was_full then
      entry[0].full := false;
      if tx_seen then
        clear_entry(0);
      else
        sending := true;
        send_block := 0;
        send_word := 0;
      end;
    else
      if !tx_seen then
        assert LATENCY < MIN_LATENCY "block late at a latency that meets the minimum";
      end;
      entry[0].discard := true;
    end;
    undefine time_left[0];
  end;

  if writing & written.word = BIT_WORDS - 1 then
    e := written.block % ENTRIES;
    if was_discard then
      assert !written.in_time "block dispatched in time missed its release";
      entry[e].discard := false;
      clear_entry(e);

    -- A last word written in the cycle in which its block falls due is too
    -- late. The block counts as late and the entry is left with both flags
    -- clear, so that block k + 16 finds it empty.
    elsif due & e = 0 then
      assert tx_seen | !written.in_time "block dispatched in time missed its release";
      entry[e].discard := false;
      clear_entry(e);
    else
      entry[e].full := true;
      entry[e].final_step := written.step;
    end;
  end;

  for i: EntryId do
    if !isundefined(time_left[i]) then
      time_left[i] := time_left[i] - 1;
    end;
  end;
  if new_time then
    assert isundefined(time_left[new_time_entry]) "release time of an older block still pending in the entry";
    time_left[new_time_entry] := LATENCY - 1;
  end;

  -- CREDITS
  -- While rel_tx_reset is seen high the count is held at its reset value,
  -- which sets it to four when rel_tx_reset falls.
  if tx_seen then
    credits := CREDITS;
  else
    if send then
      credits := credits - 1;
    end;
    if credit_pipe[0] then
      assert credits < CREDITS "credit returned above the FIFO depth";
      credits := credits + 1;
    end;
  end;

  arriving := release_pipe[0];
  for i: 0..RELEASE_DELAY - 2 do
    release_pipe[i] := release_pipe[i + 1];
  end;
  release_pipe[RELEASE_DELAY - 1] := sent;

  -- BIT WRITER AND SLOT RELEASE PORTS
  granted := false;
  undefine new_bits;
  for i: SubId do
    if !granted & !isundefined(word_wait[i].block) then
      granted := true;
      new_bits := word_wait[i];
      undefine word_wait[i];
    end;
  end;

  granted := false;
  undefine new_free;
  for i: SubId do
    if !granted & !isundefined(free_wait[i]) then
      granted := true;
      new_free := free_wait[i];
      undefine free_wait[i];
    end;
  end;

  -- DISPATCH
  dispatching := false;
  if pending_count > 0 then
    for i: SubId do
      if !dispatching & can_take(i) then
        dispatching := true;
        chosen := i;
      end;
    end;
  end;

  -- SUB-MODULATORS
  for i: SubId do
    -- Sample reads see the entries as they were at the start of the cycle.
    if sub[i].prologue.active & sub[i].prologue.count = PROLOGUE - 1 then
      read_word(i, sub[i].prologue.block, 0, sub[i].fill_parity);
    end;
    if sub[i].running.active then
      read_word(i, sub[i].running.block, word_read(sub[i].running.count), sub[i].loop_parity);
      if last_read(sub[i].running.count) then
        undefine sub[i].entry[entry_of(word_read(sub[i].running.count), sub[i].loop_parity)];
      end;
    end;

    if !isundefined(sub[i].answer.block) then
      side := entry_of(sub[i].answer.word, sub[i].fill_parity);
      assert isundefined(sub[i].entry[side].block) "sample word answer written over a word still to be read";
      sub[i].entry[side] := sub[i].answer;
      undefine sub[i].answer;
    end;

    if sub[i].prologue.active & sub[i].prologue.count = 0 then
      ask(i, sub[i].prologue.block, 0);
    elsif sub[i].prologue.active & sub[i].prologue.count = WORD1_ASKED then
      ask(i, sub[i].prologue.block, 1);
    end;
    if sub[i].running.active & sub[i].running.count = WORD0_LAST then
      assert !sub[i].prologue.active "loop word asked for beside the prologue of the next block";
      ask(i, sub[i].running.block, 2);
    end;

    if sub[i].tail = 2 then
      sub[i].tail := 0;
    elsif sub[i].tail = 1 then
      sub[i].tail := 2;
    end;

    -- The replay's prologue starts in the next cycle.
    undefine restart;
    restart.active := false;
    if sub[i].running.active then
      if hit(hits, i) then
        assert !sub[i].prologue.active "replay admitted beside the prologue of the next block";
        restart := sub[i].running;
        restart.step := restart.step + 1;
        restart.count := 0;
        restart.remaining := count_down(restart.remaining);
        stop_attempt(sub[i].running);
        undefine sub[i].entry;
      elsif sub[i].running.count = LAST_LOOP then
        assert isundefined(word_wait[i].block) "last bit word handed over before the one before it left";
        word_wait[i].block := sub[i].running.block;
        word_wait[i].word := BIT_WORDS - 1;
        word_wait[i].step := sub[i].running.step;
        word_wait[i].in_time := sub[i].running.in_time;
        assert isundefined(free_wait[i]) "blk_free still waiting from the block before";
        free_wait[i] := sub[i].running.slot;
        stop_attempt(sub[i].running);
        sub[i].tail := 1;
      else
        if sub[i].running.count = BIT_WORD_LOOP then
          assert isundefined(word_wait[i].block) "bit word handed over before the last one left";
          word_wait[i].block := sub[i].running.block;
          word_wait[i].word := 0;
          word_wait[i].step := sub[i].running.step;
          word_wait[i].in_time := sub[i].running.in_time;
        end;
        sub[i].running.remaining := count_down(sub[i].running.remaining);
        sub[i].running.count := sub[i].running.count + 1;
      end;
    end;

    if sub[i].prologue.active then
      sub[i].prologue.remaining := count_down(sub[i].prologue.remaining);
      if sub[i].prologue.count = PROLOGUE - 1 then
        assert !sub[i].running.active "loop started before the loop of the block before stopped";
        sub[i].running := sub[i].prologue;
        sub[i].running.count := 0;
        sub[i].loop_parity := sub[i].fill_parity;
        stop_attempt(sub[i].prologue);
      else
        sub[i].prologue.count := sub[i].prologue.count + 1;
      end;
    end;

    if restart.active then
      sub[i].prologue := restart;
    end;
  end;

  for p: 0..SLOTS - 1 do
    if p < pending_count then
      pending[p].remaining := count_down(pending[p].remaining);
    end;
  end;

  if dispatching then
    head := pending[0];
    for p: 0..SLOTS - 2 do
      pending[p] := pending[p + 1];
    end;
    undefine pending[SLOTS - 1];
    pending_count := pending_count - 1;

    -- The dispatch cycle is prologue cycle 0, which asks for word 0.
    assert !sub[chosen].prologue.active "replay admitted in the cycle of a dispatch beside the loop";
    sub[chosen].prologue.active := true;
    sub[chosen].prologue.count := 1;
    sub[chosen].prologue.block := head.block;
    sub[chosen].prologue.slot := head.slot;
    sub[chosen].prologue.step := 0;
    sub[chosen].prologue.in_time := head.remaining + 1 >= FIRST_TIME;
    sub[chosen].prologue.remaining := head.remaining;
    sub[chosen].fill_parity := !sub[chosen].fill_parity;
    ask(chosen, head.block, 0);
  end;

  for i: SubId do
    canonical(i);
  end;

  if !isundefined(ready_port.block) then
    assert pending_count < SLOTS "pending FIFO overflow";
    pending[pending_count].block := ready_port.block;
    pending[pending_count].slot := ready_port.slot;
    pending[pending_count].remaining := LATENCY - 2;
    pending_count := pending_count + 1;
  end;

  -- GEARBOX
  taken := false;
  if tx_reset then
    if reset_left > 0 then
      reset_left := reset_left - 1;
    elsif toggle then
      tx_reset := false;
    end;
  elsif toggle then
    tx_reset := true;
    reset_left := TX_RESET_CYCLES - 1;
    undefine fifo;
    fifo_count := 0;
    word_left := 0;
    undefine last_out;
    cut := true;
  else
    if word_left > 0 then
      word_left := word_left - 1;
    elsif fifo_count > 0 then
      if cut then
        assert fifo[0].word = 0 "block sent from the middle";
      elsif last_out.word = BIT_WORDS - 1 then
        assert fifo[0].word = 0
          & distance(fifo[0].block, last_out.block) >= 1
          & distance(fifo[0].block, last_out.block) < BLOCK_IDS / 2
          "blocks sent out of order";
      else
        assert fifo[0].block = last_out.block & fifo[0].word = last_out.word + 1
          "words sent out of order";
      end;
      last_out := fifo[0];
      cut := false;
      for i: 0..CREDITS - 2 do
        fifo[i] := fifo[i + 1];
      end;
      undefine fifo[CREDITS - 1];
      fifo_count := fifo_count - 1;
      word_left := WORD_CYCLES - 1;
      taken := true;
    else
      assert cut | last_out.word = BIT_WORDS - 1 "gearbox idle inside a block";
    end;

    if !isundefined(arriving.block) then
      assert fifo_count < CREDITS "released word overflows the gearbox FIFO";
      fifo[fifo_count] := arriving;
      fifo_count := fifo_count + 1;
    end;
  end;

  for i: 0..CREDIT_DELAY - 2 do
    credit_pipe[i] := credit_pipe[i + 1];
  end;
  credit_pipe[CREDIT_DELAY - 1] := taken;

  -- PORT REGISTERS
  tx_seen := tx_reset;
  ready_port := new_ready;
  if isundefined(free_port) then
    undefine free_seen;
  else
    free_seen := free_port;
  end;
  if isundefined(new_free) then
    undefine free_port;
  else
    free_port := new_free;
  end;
  bits_seen := bits_port;
  bits_port := new_bits;

  if due then
    renumber();
  end;
end;

-- START
startstate "reset"
begin
  fill_block := 0;
  fill_slot := 0;
  fill_left := BLOCK_CYCLES - 1;
  undefine slot_owner;
  slot_owner[0] := 0;
  undefine ready_port;
  undefine free_port;
  undefine free_seen;

  undefine time_left;
  for e: EntryId do
    entry[e].full := false;
    entry[e].discard := false;
    clear_entry(e);
  end;
  sending := false;
  undefine send_block;
  undefine send_word;
  credits := CREDITS;
  undefine bits_port;
  undefine bits_seen;
  tx_seen := false;
  undefine release_pipe;
  for i: 0..CREDIT_DELAY - 1 do
    credit_pipe[i] := false;
  end;

  undefine pending;
  pending_count := 0;
  for i: SubId do
    idle_sub(i);
    undefine word_wait[i];
    undefine free_wait[i];
  end;

  tx_reset := false;
  reset_left := 0;
  undefine fifo;
  fifo_count := 0;
  word_left := 0;
  undefine last_out;
  cut := true;
end;

-- INPUTS
-- Each cycle the source may hold back its data, every sub-modulator in an
-- action cycle may take a replay, and the gearbox may enter or leave reset.
ruleset progress: boolean; hits: HitSet; toggle: boolean do
  rule "clock"
    (progress -> !isundefined(fill_slot))
    & (forall i: SubId do hit(hits, i) -> may_replay(i) end)
    & (toggle -> (TX_RESETS = 1 & (!tx_reset | reset_left = 0)))
  ==>
  begin
    clock(progress, hits, toggle);
  end;
end;

-- OWNERSHIP
invariant "a busy sub-modulator owns its slot"
  forall i: SubId do
    (sub[i].prologue.active ->
       (!isundefined(slot_owner[sub[i].prologue.slot]) & slot_owner[sub[i].prologue.slot] = sub[i].prologue.block))
    & (sub[i].running.active ->
       (!isundefined(slot_owner[sub[i].running.slot]) & slot_owner[sub[i].running.slot] = sub[i].running.block))
  end;

invariant "a pending block owns its slot"
  forall p: 0..SLOTS - 1 do
    p < pending_count ->
      (!isundefined(slot_owner[pending[p].slot]) & slot_owner[pending[p].slot] = pending[p].block)
  end;

invariant "the slot being filled is not in the lane"
  !isundefined(fill_slot) ->
    ((forall i: SubId do
        (sub[i].prologue.active -> sub[i].prologue.slot != fill_slot)
        & (sub[i].running.active -> sub[i].running.slot != fill_slot)
      end)
     & (forall p: 0..SLOTS - 1 do p < pending_count -> pending[p].slot != fill_slot end))
  ;

invariant "two blocks in the sub-modulators never hold one slot"
  forall i: SubId do
    (sub[i].prologue.active & sub[i].running.active -> sub[i].prologue.slot != sub[i].running.slot)
    & forall j: SubId do
      i < j ->
        ((sub[i].prologue.active & sub[j].prologue.active -> sub[i].prologue.slot != sub[j].prologue.slot)
         & (sub[i].prologue.active & sub[j].running.active -> sub[i].prologue.slot != sub[j].running.slot)
         & (sub[i].running.active & sub[j].prologue.active -> sub[i].running.slot != sub[j].prologue.slot)
         & (sub[i].running.active & sub[j].running.active -> sub[i].running.slot != sub[j].running.slot))
    end
  end;

-- HAND-OVER
invariant "H[542] and H[543] act by loop cycle 1 of the next block"
  forall i: SubId do
    (sub[i].tail > 0 & sub[i].running.active) -> sub[i].running.count < sub[i].tail
  end;

cover "a block is dispatched beside the loop of the block before"
  SHOWN != 1 | exists i: SubId do sub[i].prologue.active & sub[i].running.active end;

cover "the word entries hold words of two blocks"
  SHOWN != 1
  | exists i: SubId do
      !isundefined(sub[i].entry[0].block) & !isundefined(sub[i].entry[1].block)
      & sub[i].entry[0].block != sub[i].entry[1].block
    end;

cover "a hit beside the prologue of the next block is refused"
  SHOWN != 1
  | exists i: SubId do
      sub[i].prologue.active & sub[i].running.active
      & sub[i].running.count >= FIRST_REPLAY & sub[i].running.step < STEPS - 1
    end;

cover "H[542] acts in loop cycle 0 of the next block"
  SHOWN != 1 | exists i: SubId do sub[i].tail = 1 & sub[i].running.active end;

cover "H[543] acts in loop cycle 1 of the next block"
  SHOWN != 1 | exists i: SubId do sub[i].tail = 2 & sub[i].running.active & sub[i].running.count = 1 end;

cover "H[543] acts in loop cycle 0 of a next block that starts one cycle later"
  SHOWN != 1 | exists i: SubId do sub[i].tail = 2 & sub[i].running.active & sub[i].running.count = 0 end;

cover "a waiting block is kept from a loop that can still replay"
  SHOWN != 2
  | (pending_count > 0
     & exists i: SubId do
         !sub[i].prologue.active & sub[i].running.active
         & sub[i].running.count >= HANDOVER & sub[i].running.remaining >= REPLAY_TIME
       end)
  ;

invariant "an entry is never both full and marked for discard"
  forall e: EntryId do
    !(entry[e].full & entry[e].discard)
  end;

-- CREDITS
function credits_out(): 0..CREDITS + RELEASE_DELAY + CREDIT_DELAY;
var
  count: 0..CREDITS + RELEASE_DELAY + CREDIT_DELAY;
begin
  count := fifo_count;
  for i: 0..RELEASE_DELAY - 1 do
    if !isundefined(release_pipe[i].block) then
      count := count + 1;
    end;
  end;
  for i: 0..CREDIT_DELAY - 1 do
    if credit_pipe[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "release credits are conserved"
  (!tx_reset & !tx_seen) -> credits + credits_out() = CREDITS;

-- PROGRESS
liveness "blocks keep arriving"
  PROGRESS = 0 | !isundefined(ready_port.block);

liveness "every sub-modulator can go idle"
  PROGRESS = 0 | forall i: SubId do !busy(i) end;

liveness "release credits come back"
  PROGRESS = 0 | (credits = CREDITS & !sending);
