import importlib
from dataclasses import dataclass, field

# GEOMETRY
LANES = 8
SUBMODS = 6
SLOTS = 2 * SUBMODS
RELEASE_ENTRIES = 16
BLOCK_SAMPLES = 64
WARM_UP_SAMPLES = 4
BLOCK_WORDS = 8
WORD_BITS = 64
GAIN_STEPS = 4
COUNTER_MAX = 0xFFFF

# LATENCIES
# Every fixed latency of the block timing in clk_core cycles. The three marked
# provisional belong to the RTL and must be set to the values it reports.
READY_START = 4             # first cycle with accept_ok high after reset (provisional)
INGEST_TO_WRITE = 6         # R(k) = c + this, beat 64k+63 taken at the end of cycle c (provisional)
READY_TO_DISPATCH = 2       # block k can be dispatched from R(k) + 2
DISPATCH_TO_LOOP = 32       # first attempt loop cycle 0 in D + 32
ACTION_TO_LOOP = 33         # replay attempt loop cycle 0 in m + 33, m the absolute action cycle
LAST_LOOP_CYCLE = 546       # busy through this loop cycle of the final attempt
REPLAY_BUDGET = 608         # least remaining time T(k) - m at which a replay is admitted
FULL_FLAG_LATENCY = 8       # loop cycle 546 of the final attempt to the full flag seen (provisional)
SLOT_FREE_LATENCY = 4       # loop cycle 546 of the final attempt to the slot counted free (provisional)

# A replay admitted at the limit ends its loop cycle 546 exactly this many
# cycles before T(k). Lateness is only predicted outside the band between 0 and
# this margin, because inside it the answer rests on the RTL's full flag latency.
RELEASE_MARGIN = REPLAY_BUDGET - ACTION_TO_LOOP - LAST_LOOP_CYCLE

# REGISTER MAP
RELEASE_LATENCY_ADDRESS = 0x004
LATENCY_RESET = 1280
LANE_BASE = 0x400
LANE_STRIDE = 0x80
GAIN_OFFSET = 0x00
SOFT_LIMIT_OFFSET = 0x10
HARD_LIMIT_OFFSET = 0x14


def load_loop():
    return importlib.import_module('model.dsm_loop')


def lane_address(lane, offset):
    return LANE_BASE + LANE_STRIDE * lane + offset


@dataclass
class Registers:
    latency: int
    gains: list
    soft_limits: list
    hard_limits: list

    @classmethod
    def at_reset(cls, loop):
        return cls(latency=LATENCY_RESET,
                   gains=[list(loop.GAIN_RESET) for _ in range(LANES)],
                   soft_limits=[loop.SOFT_LIMIT_RESET] * LANES,
                   hard_limits=[loop.HARD_LIMIT_RESET] * LANES)

    def write(self, address, data):
        if address == RELEASE_LATENCY_ADDRESS:
            self.latency = data & 0x7FF
            return
        lane, offset = divmod(address - LANE_BASE, LANE_STRIDE)
        if not 0 <= lane < LANES:
            raise ValueError(f'no model of a write to {address:#05x}')
        if offset < GAIN_OFFSET + 4 * GAIN_STEPS:
            self.gains[lane][offset // 4] = data & 0xFFF
        elif offset == SOFT_LIMIT_OFFSET:
            self.soft_limits[lane] = data & 0xFFFF
        elif offset == HARD_LIMIT_OFFSET:
            self.hard_limits[lane] = data & 0xFFFF
        else:
            raise ValueError(f'no model of a write to {address:#05x}')


@dataclass
class Attempt:
    start: int                  # absolute cycle of loop cycle 0
    step: int
    replay_at: int = None       # loop cycle of the admitted replay
    loop_resets: list = field(default_factory=list)  # (loop cycle, refused for time)


@dataclass
class Block:
    index: int
    ready: int                  # R(k)
    release: int                # T(k)
    dispatch: int = 0
    submod: int = 0
    slot: int = 0
    start_state: tuple = ()
    attempts: list = field(default_factory=list)
    final_end: int = 0          # absolute cycle of loop cycle 546 of the final attempt
    slot_free: int = 0
    words: list = field(default_factory=list)
    late: bool = False

    @property
    def margin(self):
        return self.release - self.final_end

    @property
    def data(self):
        return sum(word << (WORD_BITS * w) for w, word in enumerate(self.words))

    @property
    def replays(self):
        return sum(1 for attempt in self.attempts if attempt.replay_at is not None)

    @property
    def loop_resets(self):
        return sum(len(attempt.loop_resets) for attempt in self.attempts)


@dataclass
class Lane:
    blocks: list
    slots_in_use_max: int
    exhausted: list             # cycles in which no slot is left for the next block

    def count(self, name):
        return min(COUNTER_MAX, sum(getattr(block, name) for block in self.blocks))

    @property
    def counts(self):
        return {'replays': self.count('replays'),
                'loop_resets': self.count('loop_resets'),
                'blocks': min(COUNTER_MAX, len(self.blocks)),
                'late': self.count('late')}

    @property
    def uncertain(self):
        return [block.index for block in self.blocks if 0 < block.margin < RELEASE_MARGIN]


@dataclass
class Stream:
    transfers: list
    ready: list
    lanes: list
    registers: Registers

    @property
    def last_release(self):
        return self.ready[-1] + self.registers.latency

    @property
    def exhausted(self):
        return [(lane, cycle) for lane, result in enumerate(self.lanes) for cycle in result.exhausted]


# INGEST
def transfer_cycles(offers, ready_start=READY_START):
    transfers = []
    ready = False
    cycle = 0
    valid_from = offers[0] if offers else 0
    while len(transfers) < len(offers):
        if ready and cycle >= valid_from:
            transfers.append(cycle)
            if len(transfers) < len(offers):
                valid_from = max(offers[len(transfers)], cycle + 1)
        accept_ok = cycle >= ready_start
        ready = not ready and accept_ok
        cycle += 1
    return transfers


def ready_cycles(transfers, ingest_to_write=INGEST_TO_WRITE):
    blocks = len(transfers) // BLOCK_SAMPLES
    return [transfers[BLOCK_SAMPLES * k + BLOCK_SAMPLES - 1] + ingest_to_write for k in range(blocks)]


def block_samples(samples, k):
    first = BLOCK_SAMPLES * k
    if k == 0:
        warm_up = [0] * WARM_UP_SAMPLES
    else:
        warm_up = list(samples[first - WARM_UP_SAMPLES:first])
    return warm_up + list(samples[first:first + BLOCK_SAMPLES])


# LANE SCHEDULER AND PASSES
def run_block(block, x0, pass_samples, gains, soft_limit, hard_limit, loop):
    start = block.dispatch + DISPATCH_TO_LOOP
    step = 0
    state = x0
    words = [None] * BLOCK_WORDS
    while True:
        attempt = Attempt(start=start, step=step)
        refusals = {}

        def allow_replay(m):
            time_ok = block.release - (start + m) >= REPLAY_BUDGET
            refusals[m] = step < GAIN_STEPS - 1 and not time_ok
            return step < GAIN_STEPS - 1 and time_ok

        result = loop.simulate_attempt(state, pass_samples, gains[step], soft_limit, hard_limit,
                                       allow_replay, gain_step=step)
        attempt.loop_resets = [(m, refusals.get(m, False)) for m, _ in result['loop_resets']]
        for w, word in result['words']:
            words[w] = word
        block.attempts.append(attempt)

        if result['replay_at'] is None:
            if None in words:
                raise RuntimeError(f'block {block.index}: final attempt left words {words.count(None)} missing')
            block.final_end = start + LAST_LOOP_CYCLE
            block.words = words
            return tuple(result['end_state'])

        attempt.replay_at = result['replay_at']
        if result['replay_at'] not in refusals or refusals[result['replay_at']]:
            raise RuntimeError(f'block {block.index}: replay at {result["replay_at"]} was not admitted')
        start = start + attempt.replay_at + ACTION_TO_LOOP
        step += 1
        state = x0


def simulate_lane(samples, ready, registers, lane, loop=None):
    loop = loop or load_loop()
    latency = registers.latency
    idle_from = [0] * SUBMODS
    start_states = [(0,) * 7] * SUBMODS
    previous_dispatch = -1
    blocks = []

    for k, ready_cycle in enumerate(ready):
        block = Block(index=k, ready=ready_cycle, release=ready_cycle + latency)
        earliest = max(ready_cycle + READY_TO_DISPATCH, previous_dispatch + 1)
        block.dispatch = max(earliest, min(idle_from))
        block.submod = min(s for s in range(SUBMODS) if idle_from[s] <= block.dispatch)
        previous_dispatch = block.dispatch

        block.start_state = start_states[block.submod]
        end_state = run_block(block, block.start_state, block_samples(samples, k),
                              registers.gains[lane], registers.soft_limits[lane],
                              registers.hard_limits[lane], loop)
        start_states[block.submod] = end_state
        idle_from[block.submod] = block.final_end + 1
        block.slot_free = block.final_end + SLOT_FREE_LATENCY
        block.late = block.final_end + FULL_FLAG_LATENCY > block.release
        blocks.append(block)

    slots_max, exhausted = assign_slots(blocks)
    return Lane(blocks=blocks, slots_in_use_max=slots_max, exhausted=exhausted)


# SAMPLE SLOTS
def assign_slots(blocks):
    # The slot of block k+1 is taken in R(k)+1, also after the last block.
    # A slot freed in cycle c can be taken again in cycle c.
    events = [(0, 1, 0)]
    for block in blocks:
        events.append((block.ready + 1, 1, block.index + 1))
        events.append((block.slot_free, 0, block.index))
    events.sort()

    free = list(range(SLOTS))
    owner = {}
    in_use_max = 0
    exhausted = []
    for position, (cycle, kind, index) in enumerate(events):
        if kind == 0:
            slot = owner.pop(index)
            if slot is not None:
                free.append(slot)
                free.sort()
        else:
            owner[index] = free.pop(0) if free else None
            if owner[index] is None:
                exhausted.append(cycle)
            if index < len(blocks):
                blocks[index].slot = owner[index]
        last_of_cycle = position + 1 == len(events) or events[position + 1][0] != cycle
        if last_of_cycle:
            in_use_max = max(in_use_max, len(owner))
            if not free and cycle not in exhausted:
                exhausted.append(cycle)
    return in_use_max, exhausted


# STREAM
def apply_writes(writes, loop):
    registers = Registers.at_reset(loop)
    for address, data in writes:
        registers.write(address, data)
    return registers


def simulate_stream(beats, offers, writes=(), loop=None):
    loop = loop or load_loop()
    registers = apply_writes(writes, loop)
    transfers = transfer_cycles(offers)
    ready = ready_cycles(transfers)
    results = []
    for lane in range(LANES):
        samples = [beat[lane] for beat in beats]
        results.append(simulate_lane(samples, ready, registers, lane, loop))
    return Stream(transfers=transfers, ready=ready, lanes=results, registers=registers)
