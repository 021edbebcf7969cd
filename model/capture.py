"""Reference model of the capture path: ring, trigger point, blocks, Rice code, packing and a decoder.

The model works on whole output sets. It cuts a capture into blocks, decides which blocks the ring
protection drops, codes the blocks into the 64-bit stream and decodes a stream back into blocks.
``python3 -m model.capture --selftest`` checks the coder against the worked example of the stream
format and runs encode and decode round trips.
"""

import argparse
import math
import random
import sys
from dataclasses import dataclass, field

CHANNELS = 16
BLOCK_SAMPLES = 64
RING_DEPTHS = (256, 512)
SAMPLE_BITS = 24
WORD_BITS = 64
BURST_BEATS = 512
FIFO_WORDS = 512

SET_FIELD_MASK = (1 << 24) - 1
SEQUENCE_MASK = (1 << 16) - 1
MAX_K = 25
ESCAPE_ONES = 16
ESCAPE_BITS = 26
FILL_HEADER = 1 << 63

# A set takes 1,005.86 cycles on average.
CYCLES_PER_SET = 103e6 / 102.4e3


class StreamError(Exception):
    """The words do not follow the stream format."""


class CaseError(Exception):
    """The capture cannot be predicted from whole sets, or the run is too short for it."""


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Residuals and the Rice code

def residuals(samples):
    return [samples[i] - 2 * samples[i - 1] + samples[i - 2] for i in range(2, len(samples))]


def fold(residual):
    return 2 * residual if residual >= 0 else -2 * residual - 1


def unfold(value):
    return -((value + 1) >> 1) if value & 1 else value >> 1


def rice_parameter(folded):
    """Smallest k >= 0 with m * 2^(k+1) > S, and 0 for a block without residuals."""
    count = len(folded)
    if count <= 0:
        return 0
    total = sum(folded)
    k = 0
    while count << (k + 1) <= total:
        k += 1
    return k


def rice_code(value, k):
    """Code of one folded residual as (bits, length), most significant bit first."""
    quotient = value >> k
    if quotient < ESCAPE_ONES:
        ones = (1 << quotient) - 1
        return ((ones << 1) << k) | (value & ((1 << k) - 1)), quotient + 1 + k
    return (((1 << ESCAPE_ONES) - 1) << ESCAPE_BITS) | value, ESCAPE_ONES + ESCAPE_BITS


# Blocks

@dataclass
class Block:
    channel: int
    sequence: int
    first_set: int
    samples: list
    trigger: bool = False
    loss: bool = False
    short: bool = False
    k: int = None

    def __post_init__(self):
        if self.k is None:
            self.k = rice_parameter([fold(r) for r in residuals(self.samples)])

    def header(self):
        count = len(self.samples)
        return ((int(self.trigger) << 62) | (int(self.loss) << 61) | (int(self.short) << 60)
                | (self.channel << 56) | ((self.sequence & SEQUENCE_MASK) << 40) | (count << 33)
                | (self.k << 28) | (self.first_set & SET_FIELD_MASK))


def encode_block(block):
    """Header word and coded samples of one block, padded to whole words."""
    samples = block.samples
    if not 1 <= len(samples) <= BLOCK_SAMPLES:
        raise ValueError(f"a block holds 1 to {BLOCK_SAMPLES} samples, not {len(samples)}")
    if block.short != (len(samples) < BLOCK_SAMPLES):
        raise ValueError("a block is short exactly when it holds fewer than 64 samples")
    if not 0 <= block.channel < CHANNELS:
        raise ValueError(f"channel {block.channel} out of range")
    for value in samples:
        if not -(1 << 23) <= value < (1 << 23):
            raise ValueError(f"sample {value} is not 24-bit two's complement")

    bits = 0
    length = 0
    for value in samples[:2]:
        bits = (bits << SAMPLE_BITS) | (value & ((1 << SAMPLE_BITS) - 1))
        length += SAMPLE_BITS
    for residual in residuals(samples):
        code, size = rice_code(fold(residual), block.k)
        bits = (bits << size) | code
        length += size

    words_needed = -(-length // WORD_BITS)
    bits <<= words_needed * WORD_BITS - length
    payload = [(bits >> (WORD_BITS * (words_needed - 1 - i))) & ((1 << WORD_BITS) - 1)
               for i in range(words_needed)]
    return [block.header()] + payload


def block_words(samples):
    """Beats that a block of these samples takes, header included."""
    return len(encode_block(Block(0, 0, 0, samples, short=len(samples) < BLOCK_SAMPLES)))


def pack(blocks, start_beat=0):
    """Stream words of the blocks in order, closed by a fill block up to the end of the burst."""
    words = []
    for block in blocks:
        words.extend(encode_block(block))
    beat = start_beat + len(words)
    if beat % BURST_BEATS:
        words.append(FILL_HEADER)
        words.extend([0] * (BURST_BEATS - 1 - beat % BURST_BEATS))
    return words


def last_flags(count, start_beat=0):
    return [(start_beat + beat) % BURST_BEATS == BURST_BEATS - 1 for beat in range(count)]


# Decoder

class BitReader:
    def __init__(self, words, beat):
        self.words = words
        self.position = beat * WORD_BITS

    def read(self, count):
        value = 0
        for _ in range(count):
            beat, offset = divmod(self.position, WORD_BITS)
            if beat >= len(self.words):
                raise StreamError(f"stream ends inside a block at beat {beat}")
            value = (value << 1) | ((self.words[beat] >> (WORD_BITS - 1 - offset)) & 1)
            self.position += 1
        return value

    def align(self):
        offset = self.position % WORD_BITS
        if offset:
            beat = self.position // WORD_BITS
            if self.read(WORD_BITS - offset):
                raise StreamError(f"padding of beat {beat} is not zero")
        return self.position // WORD_BITS


@dataclass
class DecodedBlock:
    beat: int
    channel: int
    sequence: int
    first_set: int
    count: int
    k: int
    trigger: bool
    loss: bool
    short: bool
    samples: list = field(default_factory=list)
    escapes: int = 0


def decode_block(words, beat):
    header = words[beat]
    if header >> 63 or header == 0:
        raise StreamError(f"beat {beat}: 0x{header:016x} is not a data header")
    if (header >> 24) & 0xF:
        raise StreamError(f"beat {beat}: header bits 27:24 are not zero")
    block = DecodedBlock(
        beat=beat,
        channel=(header >> 56) & 0xF,
        sequence=(header >> 40) & SEQUENCE_MASK,
        first_set=header & SET_FIELD_MASK,
        count=(header >> 33) & 0x7F,
        k=(header >> 28) & 0x1F,
        trigger=bool(header >> 62 & 1),
        loss=bool(header >> 61 & 1),
        short=bool(header >> 60 & 1))
    if not 1 <= block.count <= BLOCK_SAMPLES:
        raise StreamError(f"beat {beat}: count {block.count} out of range")
    if block.short != (block.count < BLOCK_SAMPLES):
        raise StreamError(f"beat {beat}: S = {int(block.short)} with {block.count} samples")
    if block.k > MAX_K:
        raise StreamError(f"beat {beat}: k = {block.k} out of range")

    reader = BitReader(words, beat + 1)
    samples = block.samples
    for _ in range(min(2, block.count)):
        samples.append(to_signed(reader.read(SAMPLE_BITS), SAMPLE_BITS))
    folded = []
    for i in range(2, block.count):
        quotient = 0
        while quotient < ESCAPE_ONES and reader.read(1):
            quotient += 1
        if quotient == ESCAPE_ONES:
            value = reader.read(ESCAPE_BITS)
            block.escapes += 1
            if value >> block.k < ESCAPE_ONES:
                raise StreamError(f"beat {beat}: residual {i} escaped although its quotient is below 16")
        else:
            value = (quotient << block.k) | reader.read(block.k)
        folded.append(value)
        sample = unfold(value) + 2 * samples[i - 1] - samples[i - 2]
        if not -(1 << 23) <= sample < (1 << 23):
            raise StreamError(f"beat {beat}: sample {i} decodes to {sample}, outside 24 bits")
        samples.append(sample)
    if rice_parameter(folded) != block.k:
        raise StreamError(f"beat {beat}: k = {block.k}, the rule gives {rice_parameter(folded)}")
    return block, reader.align()


def decode(words, start_beat=0, last=None, complete=True):
    """Data blocks of a stream, in order. Raises StreamError on any departure from the format.

    ``last`` holds the tlast flag of every beat when it is to be checked. With ``complete`` the
    stream must end on a burst boundary, as it does after every capture.
    """
    if last is not None:
        if len(last) != len(words):
            raise StreamError("one tlast flag per beat is needed")
        for beat, (flag, expected) in enumerate(zip(last, last_flags(len(words), start_beat))):
            if flag != expected:
                raise StreamError(f"beat {beat}: tlast is {int(flag)}")
    blocks = []
    beat = 0
    while beat < len(words):
        if words[beat] == FILL_HEADER:
            end = beat + BURST_BEATS - (start_beat + beat) % BURST_BEATS
            if end > len(words):
                raise StreamError(f"stream ends inside the fill block at beat {beat}")
            if any(words[beat + 1:end]):
                raise StreamError(f"fill block at beat {beat} holds a word that is not zero")
            if end != len(words):
                raise StreamError(f"beat {end}: data after the fill block that closes the capture")
            beat = end
            break
        block, beat = decode_block(words, beat)
        blocks.append(block)
    if complete and (start_beat + beat) % BURST_BEATS:
        raise StreamError(f"stream ends at beat {beat}, inside a burst")
    return blocks


# Ring

class Ring:
    """Both banks as one array of 16 channels x ``depth`` entries of (status, sample).

    One set counter serves every channel, so set s of every channel sits at position s mod depth.
    ``writer`` is a model-only record of the set held by each entry, used to catch a block that
    is overwritten while it is being coded.
    """

    def __init__(self, depth):
        self.depth = depth
        self.entries = [[(0, 0)] * depth for _ in range(CHANNELS)]
        self.writer = [[None] * depth for _ in range(CHANNELS)]

    def write(self, set_number, samples):
        position = set_number % self.depth
        for channel in range(CHANNELS):
            self.entries[channel][position] = (1, samples[channel])
            self.writer[channel][position] = set_number

    def read(self, channel, first_set, count):
        samples = []
        for set_number in range(first_set, first_set + count):
            position = set_number % self.depth
            held = self.writer[channel][position]
            # Sets before the start are the zeros of the start-up clear.
            expected = set_number if set_number >= 0 else None
            if held != expected:
                raise CaseError(f"ring position {position} of channel {channel} holds set {held}, "
                                f"set {set_number} was expected")
            samples.append(self.entries[channel][position][1])
        return samples


# Capture

@dataclass
class CaptureSettings:
    """One run. Times count completed sets, as the set counter does.

    ``stop`` is the number of completed sets when the flush arrives, so set ``stop - 1`` is the last
    complete one. ``holds`` are intervals [a, b) of completed sets in which m_axis_tready is low.
    ``dropped``, when given, replaces the predicted list of dropped block indices. ``ring_depth``
    is 256 samples per channel in acq_core and 512 in acq_core_deep.
    """
    trigger_set: int = None
    pretrig: int = 0
    post_blocks: int = 0
    stop: int = None
    holds: list = field(default_factory=list)
    dropped: list = None
    ring_depth: int = 256

    @property
    def regions(self):
        return self.ring_depth // BLOCK_SAMPLES


@dataclass
class PlannedBlock:
    index: int
    first_set: int
    count: int
    ready: float


@dataclass
class CaptureResult:
    blocks: list
    words: list
    first_set: int
    last_set: int
    dropped: list
    lost_samples: int
    done_time: float


# Timing brackets of the drop prediction, in sets. A channel block is read twice at one read in
# every other cycle, so coding takes at least 256 cycles, and about 300 are expected. The slow
# bracket takes 400 cycles, a FIFO that stops 18 words short, a coder that resumes a quarter set
# after a hold and a decision at the start of the set. The fast bracket takes the other extreme.
SCENARIOS = {
    "slow": {"coding": 400 / CYCLES_PER_SET, "fifo": FIFO_WORDS - 16 - 2, "resume": 0.25, "decision": 0.0},
    "fast": {"coding": 256 / CYCLES_PER_SET, "fifo": FIFO_WORDS + 4, "resume": 0.0, "decision": 1.0},
}

# The testbench moves m_axis_tready by polling SET_COUNT, so a prediction must also hold with
# every hold moved by this many sets.
HOLD_SLACK = 2


def plan_blocks(settings):
    """Block indices of the capture with their first set, sample count and ready time."""
    trigger = settings.trigger_set
    if trigger is None:
        return [], None
    if settings.ring_depth not in RING_DEPTHS:
        raise CaseError(f"the ring holds 256 or 512 samples per channel, not {settings.ring_depth}")
    if not 0 <= settings.pretrig < settings.regions:
        raise CaseError(f"the pre-trigger length is 0 to {settings.regions - 1} blocks")
    first = trigger - BLOCK_SAMPLES * settings.pretrig + 1
    stop = settings.stop
    if stop is not None and stop <= trigger:
        return [], first
    if stop is None and settings.post_blocks == 0:
        raise CaseError("a capture without a block count needs a stop")

    plan = []
    index = 0
    while True:
        start = first + BLOCK_SAMPLES * index
        if settings.post_blocks and index >= settings.pretrig + settings.post_blocks:
            break
        count = BLOCK_SAMPLES
        if stop is not None:
            count = min(BLOCK_SAMPLES, stop - start)
        if count <= 0:
            break
        ready = trigger + 1 if index < settings.pretrig else start + count
        plan.append(PlannedBlock(index, start, count, ready))
        if count < BLOCK_SAMPLES:
            break
        index += 1
    return plan, first


def hold_at(time, holds):
    for start, end in holds:
        if start <= time < end:
            return start, end
    return None


def schedule(plan, sizes, holds, scenario, regions, forced=None):
    """Coding times and dropped blocks under one timing bracket.

    The coder takes channel blocks in order, each once it is ready and the one before is done.
    With m_axis_tready high the FIFO empties far faster than the coder fills it. While it is held
    low, a block that does not fit in what is left of the FIFO finishes only after the hold.
    ``forced`` gives the dropped blocks in place of the protection rule.
    """
    coding = scenario["coding"]
    capacity = scenario["fifo"]
    coder = 0.0
    fifo = 0
    fifo_hold = None
    finish = {}
    dropped = []
    written = []
    disputed = []
    for block in plan:
        if block.index >= regions:
            decision = block.first_set + scenario["decision"]
            occupant = next((index for index in reversed(written)
                             if (block.index - index) % regions == 0), None)
            if forced is not None:
                drop = block.index in forced
            else:
                drop = occupant is not None and finish[occupant] > decision
            if drop:
                dropped.append(block.index)
                if block.index - regions in dropped:
                    disputed.append(block.index)
                continue
        for channel in range(CHANNELS):
            start = max(coder, block.ready)
            end = start + coding
            hold = hold_at(end, holds)
            if hold != fifo_hold:
                fifo = 0
                fifo_hold = hold
            if hold is not None:
                if fifo + sizes[block.index][channel] > capacity:
                    end = hold[1] + scenario["resume"] + coding
                    fifo = 0
                    fifo_hold = None
                else:
                    fifo += sizes[block.index][channel]
            coder = end
        finish[block.index] = coder
        written.append(block.index)
    return dropped, finish, disputed


def capture(outputs, settings, margin=0):
    """Blocks and stream of one run, from the stage-3 samples ``outputs[channel][set]``.

    ``margin`` sets must follow the last one needed, because the core completes a set some
    segments after its last strobe.
    """
    plan, first = plan_blocks(settings)
    available = len(outputs[0])
    sets_needed = max([settings.trigger_set + 1 if settings.trigger_set is not None else 0]
                      + [block.first_set + block.count for block in plan]
                      + [end for _, end in settings.holds]
                      + [settings.stop or 0])
    if sets_needed + margin > available:
        raise CaseError(f"the run needs {sets_needed} sets and {margin} more to complete them, "
                        f"and its strobes give {available}")

    def samples_of(channel, block):
        return [outputs[channel][s] if s >= 0 else 0 for s in range(block.first_set, block.first_set + block.count)]

    sizes = {block.index: [block_words(samples_of(channel, block)) for channel in range(CHANNELS)]
             for block in plan}

    # Dropped blocks, the same under both brackets with the holds moved by HOLD_SLACK sets
    forced = None if settings.dropped is None else sorted(settings.dropped)
    regions = settings.regions
    dropped, finish, disputed = schedule(plan, sizes, settings.holds, SCENARIOS["slow"], regions, forced)
    if forced is not None:
        if any(index < regions or index not in sizes for index in forced):
            raise CaseError(f"only blocks {regions} and later of the capture can be dropped, not {forced}")
    else:
        for name, shift in (("slow", HOLD_SLACK), ("fast", -HOLD_SLACK)):
            moved = [(start + shift, end + shift) for start, end in settings.holds]
            other = schedule(plan, sizes, moved, SCENARIOS[name], regions)[0]
            if other != dropped:
                raise CaseError(f"dropped blocks depend on cycle timing: {other} or {dropped}; "
                                "move the hold-off or its end")
        if disputed:
            raise CaseError(f"blocks {disputed} follow a dropped block in their region, where the "
                            "protection rule is not settled")

    # Replay set by set through the ring: writes at mid-set, reads when coding starts and ends
    ring = Ring(settings.ring_depth)
    by_index = {block.index: block for block in plan}
    last_capture_set = plan[-1].first_set + plan[-1].count - 1 if plan else None
    events = []
    for set_number in range(sets_needed):
        index = (set_number - first) // BLOCK_SAMPLES if first is not None else None
        if last_capture_set is not None and set_number > last_capture_set:
            continue
        if index is not None and index >= 0 and index in dropped:
            continue
        events.append((set_number + 0.5, 0, set_number))
    for index, block in by_index.items():
        if index in dropped:
            continue
        events.append((block.ready, 1, index))
        events.append((finish[index], 2, index))
    events.sort()

    blocks = []
    coded = {}
    loss = False
    lost = 0
    for index in dropped:
        lost += CHANNELS * by_index[index].count
    loss_before = {}
    for block in plan:
        if block.index in dropped:
            loss = True
            continue
        loss_before[block.index] = loss
        loss = False
    for _, kind, item in events:
        if kind == 0:
            ring.write(item, [outputs[channel][item] for channel in range(CHANNELS)])
        elif kind == 1:
            planned = by_index[item]
            coded[item] = [ring.read(channel, planned.first_set, planned.count) for channel in range(CHANNELS)]
        else:
            planned = by_index[item]
            for channel in range(CHANNELS):
                samples = ring.read(channel, planned.first_set, planned.count)
                assert samples == coded[item][channel]
                assert samples == samples_of(channel, planned)
                blocks.append(Block(channel=channel, sequence=item, first_set=planned.first_set, samples=samples,
                                    trigger=item == settings.pretrig, loss=loss_before[item],
                                    short=planned.count < BLOCK_SAMPLES))

    words = pack(blocks)
    done = max(finish.values(), default=0.0)
    return CaptureResult(blocks=blocks, words=words, first_set=first,
                         last_set=last_capture_set, dropped=dropped, lost_samples=lost,
                         done_time=done)


# Self-test

def _example_checks(check):
    samples = [-5, 3, 20, 30, 30]
    block = Block(channel=6, sequence=2, first_set=0x123, samples=samples, short=True)
    check(block.k == 4, "worked example: k = 4 for S = 50 over 3 residuals")
    words = encode_block(block)
    check(words == [0x1600020A40000123, 0xFFFFFB00000389B1, 0x8000000000000000],
          "worked example: header and two data words")
    stream = pack([block], start_beat=100)
    check(len(stream) == 412 and stream[3] == FILL_HEADER and not any(stream[4:]),
          "worked example: fill header at beat 103 and zeros to beat 511")

    dc = Block(channel=0, sequence=0, first_set=0, samples=[2_097_152] * 64)
    check(dc.k == 0 and len(encode_block(dc)) == 3, "constant 2,097,152 codes in 3 words with k = 0")
    check(rice_parameter([]) == 0 and Block(1, 0, 0, [7, -9], short=True).k == 0, "k = 0 without residuals")
    check(rice_code(16 << 3, 3) == ((0xFFFF << 26) | (16 << 3), 42), "quotient 16 escapes in 42 bits")
    check(rice_code((15 << 3) | 5, 3) == (((0x7FFF << 1) << 3) | 5, 19), "quotient 15 codes in 19 bits")
    check([fold(r) for r in (0, -1, 1, -2)] == [0, 1, 2, 3], "fold maps 0, -1, 1, -2 to 0, 1, 2, 3")
    extreme = Block(0, 0, 0, [-(1 << 23), (1 << 23) - 1] * 32)
    check(max(fold(r) for r in residuals(extreme.samples)) == (1 << 26) - 4, "largest folded residual")

    check(pack([]) == [], "no blocks, no fill")
    full = [Block(c, 0, 0, [2_097_152] * 64) for c in range(16)]
    check(len(pack(full, start_beat=464)) == 48, "a capture that ends on a burst boundary has no fill")
    check(pack(full, start_beat=463)[-1] == FILL_HEADER, "one beat left: the fill block is its header alone")


def _random_block(generator, channel, sequence):
    kind = generator.choice(["noise", "sine", "dc", "extreme", "step", "quiet"])
    count = generator.choice([64, 64, 64, generator.randint(1, 64)])
    if kind == "noise":
        samples = [generator.randint(-(1 << 23), (1 << 23) - 1) for _ in range(count)]
    elif kind == "sine":
        amplitude = generator.randint(1, 1 << 22)
        samples = [int(amplitude * math.sin(0.05 * i + channel)) for i in range(count)]
    elif kind == "dc":
        samples = [generator.randint(-(1 << 23), (1 << 23) - 1)] * count
    elif kind == "extreme":
        samples = [generator.choice([-(1 << 23), (1 << 23) - 1]) for _ in range(count)]
    elif kind == "step":
        edge = generator.randint(0, count)
        samples = [-(1 << 22) if i < edge else (1 << 22) for i in range(count)]
    else:
        samples = [generator.randint(-3, 3) for _ in range(count)]
    return Block(channel, sequence, generator.randint(-1000, 1 << 24), samples,
                 trigger=generator.random() < 0.1, loss=generator.random() < 0.1, short=count < 64)


def _round_trip_checks(check, corrupt):
    generator = random.Random(4096)
    blocks = [_random_block(generator, index % CHANNELS, index // CHANNELS) for index in range(1600)]
    words = pack(blocks)
    if corrupt is not None:
        words[corrupt % len(words)] ^= 1 << 17
        print(f"corrupting beat {corrupt % len(words)}")
    try:
        decoded = decode(words, last=last_flags(len(words)))
    except StreamError as error:
        check(False, f"round trip: {error}")
        return len(words), 0
    same = len(decoded) == len(blocks) and all(
        d.samples == b.samples and d.channel == b.channel and d.sequence == b.sequence
        and d.first_set == b.first_set & SET_FIELD_MASK and (d.trigger, d.loss, d.short) == (b.trigger, b.loss, b.short)
        and d.k == b.k for d, b in zip(decoded, blocks))
    check(same, f"round trip of {len(blocks)} blocks through {len(words)} beats")
    escapes = sum(block.escapes for block in decoded)
    check(escapes > 0, "round trip includes escaped residuals")
    return len(words), escapes


def _capture_checks(check):
    def ramp(sets):
        return [[(channel << 16) + s for s in range(sets)] for channel in range(CHANNELS)]

    result = capture(ramp(1200), CaptureSettings(trigger_set=1000, pretrig=1, post_blocks=2))
    firsts = sorted({block.first_set for block in result.blocks})
    check(firsts == [937, 1001, 1065], "trigger at set 1000, P = 1, N = 2 gives blocks from sets 937, 1001, 1065")
    check(all(block.trigger == (block.sequence == 1) for block in result.blocks), "T marks block index P")
    check([b.channel for b in result.blocks[:16]] == list(range(16)), "channels in order within a block index")
    check(len(result.words) % BURST_BEATS == 0, "capture ends on a burst boundary")

    early = capture(ramp(200), CaptureSettings(trigger_set=10, pretrig=3, post_blocks=1))
    block_zero = [b for b in early.blocks if b.sequence == 0][5]
    check(block_zero.first_set == -181 and block_zero.samples == [0] * 64,
          "early trigger: block 0 holds the zeros of the start-up clear")
    check(early.blocks[0].header() & SET_FIELD_MASK == (-181) & SET_FIELD_MASK, "set field is modulo 2^24")

    stopped = capture(ramp(300), CaptureSettings(trigger_set=100, pretrig=2, post_blocks=0, stop=140))
    last = stopped.blocks[-1]
    check(last.short and len(last.samples) == 39 and last.first_set == 101,
          "stop after 140 sets: short block of sets 101 to 139")
    none = capture(ramp(300), CaptureSettings(trigger_set=100, pretrig=2, post_blocks=0, stop=100))
    check(none.words == [], "stop before the trigger set is complete sends nothing")

    # Hold-off from the trigger far past the bound of P = 3, with incompressible data
    generator = random.Random(7)
    noisy = [[generator.randint(-(1 << 23), (1 << 23) - 1) for _ in range(480)] for _ in range(CHANNELS)]
    held = capture(noisy, CaptureSettings(trigger_set=200, pretrig=3, post_blocks=4, holds=[(200, 340)]))
    check(held.dropped == [5], f"long hold-off drops block 5 (dropped {held.dropped})")
    check(held.lost_samples == 1024, "a dropped block loses 64 samples of every channel")
    marked = sorted({b.sequence for b in held.blocks if b.loss})
    check(marked == [6], f"the block after the gap carries L (marked {marked})")
    try:
        capture(noisy, CaptureSettings(trigger_set=200, pretrig=3, post_blocks=4, holds=[(200, 325)]))
        check(False, "a hold-off that ends at the decision point is refused")
    except CaseError:
        check(True, "")

    # The same in a ring of 512: block j shares its positions with block j - 8
    deep_noise = [[generator.randint(-(1 << 23), (1 << 23) - 1) for _ in range(760)] for _ in range(CHANNELS)]
    deep = capture(deep_noise, CaptureSettings(trigger_set=500, pretrig=7, post_blocks=4, holds=[(500, 650)],
                                               ring_depth=512))
    check(deep.dropped == [9], f"deep ring: a long hold-off drops block 9 (dropped {deep.dropped})")
    marked = sorted({b.sequence for b in deep.blocks if b.loss})
    check(marked == [10], f"deep ring: block 10 carries L (marked {marked})")
    bound = capture(deep_noise, CaptureSettings(trigger_set=500, pretrig=7, post_blocks=4, holds=[(500, 620)],
                                                ring_depth=512))
    check(bound.dropped == [] and bound.lost_samples == 0, "deep ring: a hold-off of 120 sets at P = 7 loses nothing")
    try:
        capture(deep_noise, CaptureSettings(trigger_set=500, pretrig=8, post_blocks=1, ring_depth=512))
        check(False, "deep ring: a pre-trigger length of 8 blocks is refused")
    except CaseError:
        check(True, "")


def selftest(corrupt=None):
    failures = []
    checks = 0

    def check(condition, text):
        nonlocal checks
        checks += 1
        if not condition:
            failures.append(text)
            print(f"FAIL {text}")

    _example_checks(check)
    beats, escapes = _round_trip_checks(check, corrupt)
    _capture_checks(check)
    print(f"capture selftest: {checks - len(failures)} of {checks} checks passed, "
          f"round trip of {beats} beats with {escapes} escapes")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Reference model of the capture path")
    parser.add_argument("--selftest", action="store_true", help="run the self-test and exit non-zero on a fault")
    parser.add_argument("--corrupt", type=int, metavar="BEAT",
                        help="flip one bit of this beat of the round-trip stream, to see the self-test fail")
    args = parser.parse_args()
    if not args.selftest:
        parser.print_help()
        return 2
    return selftest(args.corrupt)


if __name__ == "__main__":
    sys.exit(main())
