import importlib
from dataclasses import dataclass, field

# GEOMETRY
LANES = 8
SUBMODS = 5
SLOTS = 2 * SUBMODS
PENDING_DEPTH = 2 * SUBMODS
BLOCK_SAMPLES = 64
WARM_UP_SAMPLES = 4
BLOCK_WORDS = 8
WORD_BITS = 64
STATE_COUNT = 7
GAIN_STEPS = 4
COUNTER_MAX = 0xFFFF

# LATENCIES
# Cycle 0 is the first cycle after a core reset in which s_axis_tready is high.
# Every figure below is in clk_core cycles.
READY_PERIOD = 2            # tready is high in every even cycle while a slot is free
INGEST_TO_WRITE = 3         # beat taken in cycle c is written to the sample RAM in c + 3
READY_TO_DISPATCH = 2       # block k can be dispatched from R(k) + 2
DISPATCH_TO_LOOP = 36       # first attempt loop cycle 0 in D + 36
ACTION_TO_LOOP = 37         # replay attempt loop cycle 0 in m + 37
LOOP_CYCLES = 544           # loop cycles 0 to 543, x[544] is left when the loop stops
LAST_LOOP_CYCLE = LOOP_CYCLES - 1
ACTION_DELAY = 2            # H[n] acts in loop cycle n + 2
LAST_ACTION = LOOP_CYCLES + 1   # H[543] acts after the loop has stopped
HANDOVER_LOOP_CYCLE = 508   # first loop cycle that can run beside the next prologue
REPLAY_BUDGET = 593         # least remaining time T(k) - m that admits a replay

# The model does not follow the bit writer, whose wait puts the full flag 6 to 10
# cycles after loop cycle 543 of the final attempt. A replay admitted at the limit
# ends its loop cycle 543 exactly RELEASE_MARGIN cycles before T(k), so a block is
# predicted late only when it ends at or after T(k), in time when it ends
# RELEASE_MARGIN or more before, and a case with a block in between is refused.
RELEASE_MARGIN = REPLAY_BUDGET - ACTION_TO_LOOP - LAST_LOOP_CYCLE
SLOT_FREE_MAX = 16          # loop cycle 543 to the slot counted free, bound for the pool check

# A register write started by the testbench in cycle W reaches the lane within
# 48 cycles, and an attempt takes its gain in loop cycle -3 and its limits in loop
# cycle -1. No attempt of the lane may start its loop cycle 0 from W to
# W + WRITE_WINDOW, so that the model knows which value every attempt read. The
# window is the one sized for settings taken 37 cycles ahead of loop cycle 0, and
# it still covers the later reads.
WRITE_WINDOW = 96

# REGISTER MAP
ID_ADDRESS = 0x000
RELEASE_LATENCY_ADDRESS = 0x004
IRQ_STATUS_ADDRESS = 0x008
IRQ_ENABLE_ADDRESS = 0x00C
CORE_STATUS_ADDRESS = 0x010
LATE_COUNT_BASE = 0x100
LANE_BASE = 0x400
LANE_STRIDE = 0x80

ID_VALUE = 0x44534D01
LATENCY_RESET = 1136

GAIN_OFFSET = 0x00
SOFT_LIMIT_OFFSET = 0x10
HARD_LIMIT_OFFSET = 0x14
REPLAY_COUNT_OFFSET = 0x18
LOOP_RESET_COUNT_OFFSET = 0x1C
BLOCK_COUNT_OFFSET = 0x20
STATUS_OFFSET = 0x24
LANE_IRQ_ENABLE_OFFSET = 0x28

STATUS_REPLAY = 1 << 0
STATUS_LOOP_RESET = 1 << 1
STATUS_REFUSED = 1 << 2


class ModelError(Exception):
    pass


def load_loop():
    return importlib.import_module('model.dsm_loop')


def lane_address(lane, offset):
    return LANE_BASE + LANE_STRIDE * lane + offset


def late_count_address(lane):
    return LATE_COUNT_BASE + 4 * lane


def saturate(value):
    return min(COUNTER_MAX, value)


# REGISTERS
@dataclass
class LaneSettings:
    gains: tuple
    soft_limit: int
    hard_limit: int


@dataclass
class Registers:
    latency: int
    lanes: list                 # LaneSettings of every lane
    irq_enable: int = 0
    lane_irq_enables: list = field(default_factory=lambda: [0] * LANES)

    @classmethod
    def at_reset(cls, loop):
        settings = LaneSettings(tuple(loop.GAIN_RESET), loop.SOFT_LIMIT_RESET, loop.HARD_LIMIT_RESET)
        return cls(latency=LATENCY_RESET, lanes=[settings] * LANES)

    def copy(self):
        return Registers(self.latency, list(self.lanes), self.irq_enable, list(self.lane_irq_enables))

    @property
    def gains(self):
        return [list(settings.gains) for settings in self.lanes]

    @property
    def soft_limits(self):
        return [settings.soft_limit for settings in self.lanes]

    @property
    def hard_limits(self):
        return [settings.hard_limit for settings in self.lanes]

    def write(self, address, data):
        """Apply one write and return the lane it changed, or None for the latency."""
        if address == RELEASE_LATENCY_ADDRESS:
            self.latency = data & 0x7FF
            return None
        if address == IRQ_ENABLE_ADDRESS:
            self.irq_enable = data & 0xFFFF
            return None
        lane, offset = divmod(address - LANE_BASE, LANE_STRIDE)
        if address < LANE_BASE or lane >= LANES:
            raise ModelError(f'no model of a write to {address:#05x}')
        if offset == LANE_IRQ_ENABLE_OFFSET:
            self.lane_irq_enables[lane] = data & 0x7
            return lane
        settings = self.lanes[lane]
        if offset < GAIN_OFFSET + 4 * GAIN_STEPS and offset % 4 == 0:
            gains = list(settings.gains)
            gains[offset // 4] = data & 0xFFF
            settings = LaneSettings(tuple(gains), settings.soft_limit, settings.hard_limit)
        elif offset == SOFT_LIMIT_OFFSET:
            settings = LaneSettings(settings.gains, data & 0xFFFF, settings.hard_limit)
        elif offset == HARD_LIMIT_OFFSET:
            settings = LaneSettings(settings.gains, settings.soft_limit, data & 0xFFFF)
        else:
            raise ModelError(f'no model of a write to {address:#05x}')
        self.lanes = self.lanes[:lane] + [settings] + self.lanes[lane + 1:]
        return lane


@dataclass
class Write:
    cycle: int                  # 0 for a setup write, made before the first offer
    address: int
    data: int


def as_writes(writes):
    result = []
    for write in writes:
        if isinstance(write, Write):
            result.append(write)
        elif len(write) == 2:
            result.append(Write(0, *write))
        else:
            result.append(Write(*write))
    return result


class Timeline:
    """Lane settings over time, as the attempts of one lane read them."""

    def __init__(self, writes, loop, cfg_resets=()):
        self.setup = Registers.at_reset(loop)
        self.cfg_resets = sorted(cfg_resets)
        timed = []
        for write in as_writes(writes):
            if write.cycle == 0:
                self.setup.write(write.address, write.data)
            else:
                timed.append(write)
        self.changes = []       # (cycle, lane, settings after the write)
        current = self.setup.copy()
        for write in sorted(timed, key=lambda item: item.cycle):
            lane = current.write(write.address, write.data)
            if lane is None:
                raise ModelError('global registers are written only before the stream')
            self.changes.append((write.cycle, lane, current.lanes[lane]))

    @property
    def latency(self):
        return self.setup.latency

    def latency_at(self, ready):
        """Release latency of a block whose R(k) is cycle ready.

        A cfg reset returns the global registers to their reset values while the lane
        registers and the stream go on. Each cycle in cfg_resets is the first in which the
        lanes see the reset latency, and a block keeps the latency of its cycle R(k).
        """
        if any(cycle <= ready for cycle in self.cfg_resets):
            return LATENCY_RESET
        return self.setup.latency

    def settings(self, lane, start):
        """Settings read by an attempt of the lane whose loop cycle 0 is in cycle start."""
        settings = self.setup.lanes[lane]
        for cycle, changed, after in self.changes:
            if changed != lane:
                continue
            if cycle <= start <= cycle + WRITE_WINDOW:
                raise ModelError(f'lane {lane}: attempt at {start} starts inside the window of the write at {cycle}')
            if start > cycle + WRITE_WINDOW:
                settings = after
        return settings


# RECORDS
@dataclass
class Attempt:
    start: int                  # cycle of loop cycle 0
    step: int
    replay_at: int = None       # loop cycle of the admitted replay
    loop_resets: list = field(default_factory=list)  # (loop cycle, refused for time)

    @property
    def end(self):
        return self.start + (LAST_LOOP_CYCLE if self.replay_at is None else self.replay_at)


@dataclass
class Block:
    index: int
    ready: int                  # R(k)
    release: int                # T(k)
    dispatch: int = 0
    submod: int = 0
    slot: int = 0
    start_state: tuple = ()
    carried_resets: tuple = ()  # loop cycles 0 and 1 of the first attempt cleared by the block before
    quiet_through: int = -1     # last loop cycle of the first attempt whose flags the block before masks
    attempts: list = field(default_factory=list)
    final_end: int = 0          # cycle of loop cycle 543 of the final attempt
    end_state: tuple = ()       # x[544] of the final attempt
    free_from: int = 0          # first cycle in which the sub-modulator can take the next block
    words: list = field(default_factory=list)

    @property
    def margin(self):
        return self.release - self.final_end

    @property
    def late(self):
        return self.margin <= 0

    @property
    def uncertain(self):
        return 0 < self.margin < RELEASE_MARGIN

    @property
    def data(self):
        return sum(word << (WORD_BITS * w) for w, word in enumerate(self.words))

    @property
    def replays(self):
        return sum(1 for attempt in self.attempts if attempt.replay_at is not None)

    @property
    def loop_resets(self):
        return sum(len(attempt.loop_resets) for attempt in self.attempts)

    @property
    def refusals(self):
        return sum(1 for attempt in self.attempts for _, refused in attempt.loop_resets if refused)


@dataclass
class Lane:
    blocks: list
    slots_in_use_max: int
    exhausted: list             # cycles in which no slot is left for the next block
    pending_max: int

    def count(self, name):
        return saturate(sum(getattr(block, name) for block in self.blocks))

    @property
    def counts(self):
        return {'replays': self.count('replays'),
                'loop_resets': self.count('loop_resets'),
                'blocks': saturate(len(self.blocks)),
                'late': self.count('late')}

    @property
    def status(self):
        value = 0
        if any(block.replays for block in self.blocks):
            value |= STATUS_REPLAY
        if any(block.loop_resets for block in self.blocks):
            value |= STATUS_LOOP_RESET
        if any(block.refusals for block in self.blocks):
            value |= STATUS_REFUSED
        return value

    @property
    def uncertain(self):
        return [block.index for block in self.blocks if block.uncertain]

    @property
    def last_end(self):
        return max((block.final_end for block in self.blocks), default=0)

    def busy(self, submod, cycle):
        return any(block.submod == submod and block.dispatch <= cycle < block.free_from for block in self.blocks)


@dataclass
class Stream:
    transfers: list
    ready: list
    lanes: list
    registers: Registers
    timeline: Timeline = None

    @property
    def releases(self):
        return [ready + self.timeline.latency_at(ready) for ready in self.ready]

    @property
    def last_release(self):
        return self.releases[-1]

    @property
    def exhausted(self):
        return [(lane, cycle) for lane, result in enumerate(self.lanes) for cycle in result.exhausted]


# INGEST
def transfer_cycles(offers):
    """Cycle in which each beat is taken.

    tready is high in every even cycle. Beat i is offered from cycle offers[i],
    or from the cycle after beat i-1 was taken if that is later.
    """
    transfers = []
    earliest = 0
    for offer in offers:
        cycle = max(offer, earliest)
        cycle += cycle % READY_PERIOD
        transfers.append(cycle)
        earliest = cycle + 1
    return transfers


def ready_cycles(transfers):
    blocks = len(transfers) // BLOCK_SAMPLES
    return [transfers[BLOCK_SAMPLES * k + BLOCK_SAMPLES - 1] + INGEST_TO_WRITE for k in range(blocks)]


def block_samples(samples, k):
    first = BLOCK_SAMPLES * k
    if k == 0:
        warm_up = [0] * WARM_UP_SAMPLES
    else:
        warm_up = list(samples[first - WARM_UP_SAMPLES:first])
    return warm_up + list(samples[first:first + BLOCK_SAMPLES])


# PASSES
def run_block(block, x0, pass_samples, settings_at, loop):
    """Run the attempts of one block from its dispatch cycle."""
    start = block.dispatch + DISPATCH_TO_LOOP
    carried_resets = block.carried_resets
    quiet_through = block.quiet_through
    step = 0
    words = [None] * BLOCK_WORDS
    while True:
        attempt = Attempt(start=start, step=step)
        settings = settings_at(start)
        refusals = {}

        def allow_replay(m):
            admitted = block.release - (start + m) >= REPLAY_BUDGET
            refusals[m] = not admitted
            return admitted

        result = loop.simulate_attempt(x0, pass_samples, settings.gains[step], settings.soft_limit,
                                       settings.hard_limit, allow_replay, gain_step=step,
                                       carried_resets=carried_resets, quiet_through=quiet_through)
        if step == 0:
            saved_state = result['saved_state']
        attempt.loop_resets = list(result['loop_resets'])
        for w, word in result['words']:
            words[w] = word
        block.attempts.append(attempt)

        if result['replay_at'] is None:
            if None in words:
                raise ModelError(f'block {block.index}: final attempt left {words.count(None)} words missing')
            block.final_end = attempt.end
            block.end_state = tuple(result['end_state'])
            block.free_from = handover_cycle(block)
            block.words = words
            return

        attempt.replay_at = result['replay_at']
        if refusals.get(attempt.replay_at, True):
            raise ModelError(f'block {block.index}: replay at {attempt.replay_at} was not admitted')
        start = attempt.end + ACTION_TO_LOOP
        x0 = saved_state
        carried_resets = ()
        quiet_through = -1
        step += 1


def handover_cycle(block):
    """First cycle in which the sub-modulator of a finished block can take the next one.

    That is loop cycle 508 of the final attempt once the block has less than
    REPLAY_BUDGET cycles left, and the cycle after loop cycle 543 at the latest.
    """
    start = block.attempts[-1].start
    no_replay = block.release - REPLAY_BUDGET + 1
    return start + min(LOOP_CYCLES, max(HANDOVER_LOOP_CYCLE, no_replay - start))


def inherit(block, before):
    """Start state and carried actions of a block from the block before on its sub-modulator.

    H[542] and H[543] of the block before act in its loop cycles 544 and 545. A
    loop reset there clears the state that the next block starts from, or x[1]
    or x[2] of the next block once its loop has started, and the flags behind
    the last action stay ignored into the next loop.
    """
    if before is None:
        block.start_state = (0,) * STATE_COUNT
        return
    start = block.dispatch + DISPATCH_TO_LOOP
    final = before.attempts[-1]
    state = before.end_state
    carried = []
    for m, _ in final.loop_resets:
        if m < LOOP_CYCLES:
            continue
        if final.start + m < start:
            state = (0,) * STATE_COUNT
        else:
            carried.append(final.start + m - start)
    block.start_state = state
    block.carried_resets = tuple(carried)
    if final.loop_resets:
        block.quiet_through = final.start + final.loop_resets[-1][0] + ACTION_DELAY - start


# LANE SCHEDULER
def simulate_lane(samples, ready, registers, lane, loop=None, timeline=None):
    loop = loop or load_loop()
    if timeline is None:
        timeline = Timeline([], loop)
        timeline.setup = registers
    free_from = [0] * SUBMODS
    last_blocks = [None] * SUBMODS
    previous_dispatch = -1
    blocks = []

    for k, ready_cycle in enumerate(ready):
        block = Block(index=k, ready=ready_cycle, release=ready_cycle + timeline.latency_at(ready_cycle))
        earliest = max(ready_cycle + READY_TO_DISPATCH, previous_dispatch + 1)
        block.dispatch = max(earliest, min(free_from))
        block.submod = min(s for s in range(SUBMODS) if free_from[s] <= block.dispatch)
        previous_dispatch = block.dispatch

        inherit(block, last_blocks[block.submod])
        run_block(block, block.start_state, block_samples(samples, k),
                  lambda start: timeline.settings(lane, start), loop)
        free_from[block.submod] = block.free_from
        last_blocks[block.submod] = block
        blocks.append(block)

    slots_max, exhausted = assign_slots(blocks)
    return Lane(blocks=blocks, slots_in_use_max=slots_max, exhausted=exhausted,
                pending_max=pending_depth(blocks))


def pending_depth(blocks):
    events = []
    for block in blocks:
        events.append((block.ready + READY_TO_DISPATCH, 1))
        events.append((block.dispatch + 1, -1))
    depth = 0
    deepest = 0
    for _, change in sorted(events):
        depth += change
        deepest = max(deepest, depth)
    return deepest


# SAMPLE SLOTS
def assign_slots(blocks, free_latency=SLOT_FREE_MAX):
    """Allocate slots as the sample buffer does, with every slot freed late.

    The slot of block k+1 is taken in R(k)+1, also after the last block, and the
    slot of block 0 at reset. A slot is counted free free_latency cycles after
    loop cycle 543 of its block's final attempt. Returns the largest number of
    slots in use and the cycles in which an allocation found none free.
    """
    events = [(0, 1, 0)]
    for block in blocks:
        events.append((block.ready + 1, 1, block.index + 1))
        events.append((block.final_end + free_latency, 0, block.index))
    events.sort()

    free = list(range(SLOTS))
    owner = {}
    in_use_max = 0
    exhausted = []
    for cycle, kind, index in events:
        if kind == 0:
            slot = owner.pop(index)
            if slot is not None:
                free.append(slot)
                free.sort()
            continue
        owner[index] = free.pop(0) if free else None
        if owner[index] is None:
            exhausted.append(cycle)
        elif index < len(blocks):
            blocks[index].slot = owner[index]
        in_use_max = max(in_use_max, len(owner))
    return in_use_max, exhausted


# RELEASE
def release_outcomes(result, tx_reset=()):
    """What the release buffer does with each block: 'sent', 'late', 'discarded' or 'cut'.

    tx_reset lists the (first, last) cycles in which rel_tx_reset is seen high.
    The gearbox drains a word every 16 cycles, so a block is still being sent in
    the 128 cycles after T(k), and one whose window starts then is 'cut'.
    """
    outcomes = []
    for block in result.blocks:
        due = block.release
        if any(first <= due <= last for first, last in tx_reset):
            outcomes.append('discarded')
        elif block.late:
            outcomes.append('late')
        elif any(due < first < due + 2 * BLOCK_SAMPLES for first, _ in tx_reset):
            outcomes.append('cut')
        else:
            outcomes.append('sent')
    return outcomes


# STREAM
def apply_writes(writes, loop):
    return Timeline(writes, loop).setup


def simulate_stream(beats, offers, writes=(), loop=None, cfg_resets=()):
    loop = loop or load_loop()
    timeline = Timeline(writes, loop, cfg_resets)
    transfers = transfer_cycles(offers)
    ready = ready_cycles(transfers)
    results = []
    for lane in range(LANES):
        samples = [beat[lane] for beat in beats]
        results.append(simulate_lane(samples, ready, timeline.setup, lane, loop, timeline))
    return Stream(transfers=transfers, ready=ready, lanes=results, registers=timeline.setup, timeline=timeline)
