"""Top-level model of the acquisition core, and the writer of the testbench's vectors.

A case description gives the modulator input, the strobe timing and one capture. The model runs the
bits through ``model.filters`` to the stage-3 output sets and through ``model.capture`` to the
expected stream, then writes the files that the testbench reads with ``$readmemh``::

    python3 -m model.acq_model --case tests/cases/NAME.json --out DIR

``python3 -m model.acq_model --selftest`` checks the trigger events and the register view of both cores.

Case description
----------------

A JSON object. Only ``strobes`` and ``channels`` are required.

===================  ===========================================================================
key                  meaning
===================  ===========================================================================
``description``      free text
``seed``             integer, default 1. Seeds the random stimuli and gaps that carry no seed.
``strobes``          number of modulator strobes, one output set per 64. A run should stay near
                     9,600 strobes (150,000 cycles). Up to 26,000 are accepted, because the ring
                     can drop a block only from about set 260 on and needs about 400 sets to drop
                     one while only two blocks are queued, and 50,000 with a ring depth of 512,
                     which can drop one only from about set 510 on and needs about 770 sets for
                     two separate drops.
``gap``              cycles from one strobe to the next, 15 to 255. An integer for a fixed gap,
                     ``{"pattern": [16, 15, 16]}`` repeated, or ``{"mean": 15.6}`` for gaps of
                     15 and 16 spread evenly to that mean, at random with ``"seed"``. Default
                     ``{"mean": 15.716}``, the modulator rate.
``channels``         a list of 16 stimuli, or an object with a ``"default"`` stimulus and
                     stimuli for single channels under keys ``"0"`` to ``"15"``
``trigger_set``      the trigger set, or null (default) for a run without a trigger
``ring_depth``       samples per channel in the ring: 256 (default) for a case of ``acq_core``,
                     512 for a case of ``acq_core_deep``
``cfg_pretrig``      pre-trigger blocks, 0 to 3 (default 0), or 0 to 7 with a ring depth of 512
``cfg_post_blocks``  post-trigger blocks, 0 for a capture that runs until the stop (default 0)
``cfg_trig_fall``    1 when a falling edge of ``trig_in`` triggers (release 1.2), 0 for a rising
                     edge. The stream does not depend on it. A case without it triggers on the
                     rising edge, and its settings file has no line for it.
``cfg_trig_both``    1 when both edges of ``trig_in`` trigger (release 2.2 on ``acq_core``, 3.0 on
                     both cores), 0 for the edge of ``cfg_trig_fall``. The stream does not depend
                     on it.
``trig_level``       the level of ``trig_in`` at the start, 0 (default) or 1
``edge_trials``      list of trials run in order while armed, each an object with ``kind``,
                     ``trig_in`` (the level after it) and, for a ``CONFIG`` write,
                     ``trig_fall`` and ``trig_both`` (the values written). The model judges each
                     from the event formula, and only the last may trigger, at the trigger set.
``stop_set``         completed sets at the stop, or null (default) to stop after the capture has
                     ended by its block count
``tready_holds``     list of ``[a, b]``: ``m_axis_tready`` is low while ``a <= SET_COUNT < b``
``dropped_blocks``   block indices that the ring drops, replacing the model's prediction
``bench``            object of integers that the model passes on to the testbench unread
===================  ===========================================================================

A case that gives ``cfg_trig_both``, ``trig_level`` or ``edge_trials`` is a case of release 2.2,
and its settings file also carries the register view of its core and the trials.

Trials, each an object with ``kind``:

==========  ==========================================================================================
kind        what the testbench does
==========  ==========================================================================================
``held``    writes ``CONFIG`` while ``trig_in`` holds its level
``same``    writes ``CONFIG`` so that ``trig_in`` changes in the cycle in which the write takes effect,
            sampled at the edge that loads the register (W); the new values judge the change
``before``  writes ``CONFIG`` so that ``trig_in`` changes one cycle earlier, sampled at W - 1; the old
            values judge it
``edge``    changes ``trig_in`` without a write
==========  ==========================================================================================

Stimuli, each an object with ``kind``:

==============  =====================================================================================
kind            other keys
==============  =====================================================================================
``sine``        ``amplitude`` (of the modulator's full scale, at most 0.8), ``frequency_hz``,
                ``phase`` in radians (default 0), through the second-order sigma-delta modulator
``dc``          ``level`` (-0.8 to 0.8) through the modulator
``silence``     the modulator with zero input
``random``      independent random bits, ``seed`` (default: the case seed and the channel)
``pattern``     ``bits``, a string of 0 and 1 repeated from the first strobe ("1110" gives a DC of
                exactly half scale, 2,097,152 after the filters settle)
``segments``    ``parts``, a list of stimuli that each carry ``strobes``, played one after the other;
                the last part fills the rest of the run
==============  =====================================================================================

The testbench places events by the ``SET_COUNT`` register, which counts completed output sets from
the start. The trigger must act while ``SET_COUNT`` holds ``trigger_set``, and the stop while it
holds ``stop_set``, so that the core's trigger set and last complete set are those of the model.
Acting as soon as a poll sees the count change to that value leaves almost a whole set (about
1,000 cycles) of margin. The first strobe of the file comes after the start-up clear, in the
running state, because output set 0 is the first after the start.

The stream does not depend on cycle timing, because blocks go out by block index and then by
channel, so ``NAME.stream.hex`` is exact beat for beat once the trigger and the stop land on their
sets. Only the blocks that the ring drops under a long hold-off depend on timing. The model predicts
them under a slow and a fast timing bracket, with every hold also moved by two sets, and refuses a
case in which the predictions differ.

Files
-----

Every file starts with a comment line naming its generator. Values are hexadecimal, one per line.

=====================  ======================================================================
file                   content
=====================  ======================================================================
``NAME.strobes.hex``   one line per strobe, 32 bits: bits 23:16 the gap in cycles from this strobe
                       to the next, bits 15:0 ``mod_data``, bits 31:24 zero
``NAME.samples.hex``   stage-3 samples of every set of the run, line ``16 * set + channel``, 24-bit
                       two's complement (6 digits). Sets before 0 are zero and not listed.
``NAME.stream.hex``    the expected beats of ``m_axis_tdata`` from the first beat of the capture,
                       64 bits (16 digits). ``m_axis_tlast`` is high on beats 511, 1023 and so on.
``NAME.cfg.hex``       32-bit numbers at the addresses below. A number that does not apply is
                       ``FFFFFFFF``. The ``bench`` values follow from address 0x20 in their order.
=====================  ======================================================================

=======  =====================================================================================
address  content of ``NAME.cfg.hex``
=======  =====================================================================================
0x00     strobes in ``NAME.strobes.hex``
0x01     sets in ``NAME.samples.hex``
0x02     trigger set
0x03     ``cfg_pretrig``
0x04     ``cfg_post_blocks``
0x05     stop set
0x06     first set of the capture (block 0), two's complement, so it may be negative; 0 without
         a trigger
0x07     last set sent or dropped
0x08     beats in ``NAME.stream.hex``
0x09     data blocks in the stream
0x0A     block indices in the stream
0x0B     dropped block indices
0x0C     samples lost in the ring (``LOST_RING``), counted over complete sets only
0x0D     samples in the short block, 0 when there is none
0x0E     number of ``tready_holds``, at most 4
0x0F     holds, as ``a`` and ``b`` of each, up to 0x16
0x17     cycles from the first strobe by which the last beat should be out, an estimate from the
         slow timing bracket, 0 without a capture
0x18     sum of the strobe gaps, in cycles
0x19     ``cfg_trig_fall``, only in a case that gives it
0x1A     ``ring_depth``, only in a case that gives it
0x1B     ``cfg_trig_both``, only in a case of release 2.2, as are the lines below
0x1C     ``trig_level``
0x1D     ``ID`` of the core
0x1E     ``CONFIG`` bits 15:0 whose write is refused
0x1F     number of trials, at most 16
0x30     trials, one a line: bit 0 ``trig_fall``, bit 1 ``trig_both``, bit 2 the level of
         ``trig_in`` after the trial, bits 5:4 the kind (0 ``held``, 1 ``same``, 2 ``before``,
         3 ``edge``), bit 8 set when the trial triggers
=======  =====================================================================================
"""

import argparse
import json
import random
import sys
from pathlib import Path

from . import capture, filters

CHANNELS = filters.CHANNELS
STROBES_PER_SET = 64
MAX_STROBES = {256: 26_000, 512: 50_000}
MAX_GAP_CYCLES = {256: 400_000, 512: 750_000}
SHORT_RUN_CYCLES = 155_000
MAX_HOLDS = 4
LATENCY_SETS = 2
NONE = 0xFFFF_FFFF

# Register view by ring depth. Both cores take TRIG_BOTH in CONFIG bit 5, and only the deep one
# takes PRETRIG_HIGH in bit 4.
IDENTITY = {256: 0x4B46_0103, 512: 0x4B46_0183}
CONFIG_RESERVED = {256: 0xFFD0, 512: 0xFFC0}
MAX_TRIALS = 16
TRIAL_KINDS = {"held": 0, "same": 1, "before": 2, "edge": 3}
TRIALS_ADDRESS = 0x30


class CaseFormatError(Exception):
    pass


def trigger_event(sample, previous, trig_fall, trig_both):
    """An event of trig_in from its two samples, under the TRIG_FALL and TRIG_BOTH of that cycle."""
    if trig_both:
        return sample ^ previous
    return (sample ^ trig_fall) & (1 - (previous ^ trig_fall))


def config_refused(word, ring_depth):
    return (word & CONFIG_RESERVED[ring_depth]) != 0


def judge_trials(trials, trig_fall, trig_both, level):
    """Outcome of each trial in order, from the settings and trig_in level at the start."""
    outcomes = []
    for number, trial in enumerate(trials):
        unknown = set(trial) - {"kind", "trig_in", "trig_fall", "trig_both"}
        kind = trial.get("kind")
        if unknown or kind not in TRIAL_KINDS:
            raise CaseFormatError(f"trial {number} is not understood")
        new_level = int(trial["trig_in"])
        new_fall = int(trial.get("trig_fall", trig_fall))
        new_both = int(trial.get("trig_both", trig_both))
        if {new_level, new_fall, new_both} - {0, 1}:
            raise CaseFormatError(f"trial {number}: trig_in, trig_fall and trig_both are 0 or 1")
        if kind == "edge" and ("trig_fall" in trial or "trig_both" in trial):
            raise CaseFormatError(f"trial {number}: an edge trial writes nothing")
        if kind == "held" and new_level != level:
            raise CaseFormatError(f"trial {number}: trig_in must hold in a held trial")
        if kind != "held" and new_level == level:
            raise CaseFormatError(f"trial {number}: trig_in must change in a {kind} trial")
        if kind == "before":
            judged_fall, judged_both = trig_fall, trig_both
        else:
            judged_fall, judged_both = new_fall, new_both
        outcomes.append(trigger_event(new_level, level, judged_fall, judged_both))
        trig_fall, trig_both, level = new_fall, new_both, new_level
    return outcomes


def trial_word(trial, outcome, trig_fall, trig_both):
    return (int(trial.get("trig_fall", trig_fall)) | int(trial.get("trig_both", trig_both)) << 1
            | int(trial["trig_in"]) << 2 | TRIAL_KINDS[trial["kind"]] << 4 | outcome << 8)


def modulator_bits(stimulus, count, seed):
    kind = stimulus.get("kind")
    if kind == "sine":
        amplitude = float(stimulus["amplitude"])
        if abs(amplitude) > 0.8:
            raise CaseFormatError("a sine amplitude above 0.8 overloads the modulator")
        signal = filters.sine(amplitude, float(stimulus["frequency_hz"]), count, float(stimulus.get("phase", 0.0)))
        return filters.sigma_delta(signal)
    if kind == "dc":
        level = float(stimulus["level"])
        if abs(level) > 0.8:
            raise CaseFormatError("a DC level above 0.8 overloads the modulator")
        return filters.sigma_delta([level] * count)
    if kind == "silence":
        return filters.sigma_delta([0.0] * count)
    if kind == "random":
        generator = random.Random(stimulus.get("seed", seed))
        return [generator.getrandbits(1) for _ in range(count)]
    if kind == "pattern":
        bits = stimulus["bits"]
        if not bits or set(bits) - {"0", "1"}:
            raise CaseFormatError(f"pattern {bits!r} is not a string of 0 and 1")
        return [int(bits[n % len(bits)]) for n in range(count)]
    if kind == "segments":
        parts = stimulus["parts"]
        bits = []
        for number, part in enumerate(parts):
            length = count - len(bits) if number == len(parts) - 1 else int(part["strobes"])
            bits.extend(modulator_bits(part, max(0, min(length, count - len(bits))), seed + 7919 * number))
        return bits
    raise CaseFormatError(f"unknown stimulus kind {kind!r}")


def channel_stimuli(channels):
    if isinstance(channels, list):
        if len(channels) != CHANNELS:
            raise CaseFormatError("a list of channel stimuli needs 16 entries")
        return channels
    stimuli = [channels.get(str(channel), channels.get("default")) for channel in range(CHANNELS)]
    unknown = set(channels) - {"default"} - {str(channel) for channel in range(CHANNELS)}
    if unknown or None in stimuli:
        raise CaseFormatError("channels need a default or a stimulus for every channel, keyed 0 to 15")
    return stimuli


def strobe_gaps(gap, count, seed):
    if isinstance(gap, int):
        gaps = [gap] * count
    elif "pattern" in gap:
        gaps = [int(gap["pattern"][n % len(gap["pattern"])]) for n in range(count)]
    elif "mean" in gap:
        mean = float(gap["mean"])
        low = int(mean)
        fraction = mean - low
        if "seed" in gap:
            generator = random.Random(gap["seed"])
            gaps = [low + (generator.random() < fraction) for _ in range(count)]
        else:
            gaps = [int((n + 1) * mean) - int(n * mean) for n in range(count)]
    else:
        raise CaseFormatError(f"gap {gap!r} is not understood")
    if any(not 15 <= value <= 255 for value in gaps):
        raise CaseFormatError("strobe gaps must be 15 to 255 cycles")
    return gaps


def run_case(case):
    """Lines of every vector file of one case, without their first line, and a one-line summary."""
    unknown = set(case) - {"description", "seed", "strobes", "gap", "channels", "trigger_set", "cfg_pretrig",
                           "cfg_post_blocks", "cfg_trig_fall", "cfg_trig_both", "trig_level", "edge_trials",
                           "stop_set", "tready_holds", "dropped_blocks", "ring_depth", "bench"}
    if unknown:
        raise CaseFormatError(f"unknown keys {sorted(unknown)}")
    depth = case.get("ring_depth")
    ring_depth = 256 if depth is None else depth
    if ring_depth not in capture.RING_DEPTHS:
        raise CaseFormatError("ring_depth is 256 or 512")
    seed = int(case.get("seed", 1))
    count = int(case["strobes"])
    if not STROBES_PER_SET <= count <= MAX_STROBES[ring_depth]:
        raise CaseFormatError(f"strobes must be 64 to {MAX_STROBES[ring_depth]}")
    gaps = strobe_gaps(case.get("gap", {"mean": 15.716}), count, seed)
    if sum(gaps) > MAX_GAP_CYCLES[ring_depth]:
        raise CaseFormatError(f"the strobes take {sum(gaps)} cycles, more than {MAX_GAP_CYCLES[ring_depth]}")

    # Modulator words and stage-3 output sets
    stimuli = channel_stimuli(case["channels"])
    bits = [modulator_bits(stimulus, count, seed * 1000 + channel) for channel, stimulus in enumerate(stimuli)]
    words = filters.pack_words(bits)
    outputs = filters.channel_outputs(words)
    sets = len(outputs[0])

    # Capture
    holds = [tuple(int(value) for value in hold) for hold in case.get("tready_holds", [])]
    if len(holds) > MAX_HOLDS or any(len(hold) != 2 or hold[0] >= hold[1] for hold in holds):
        raise CaseFormatError(f"at most {MAX_HOLDS} holds, each [a, b] with a < b")
    for key in ("trigger_set", "stop_set"):
        value = case.get(key)
        if value is not None and (not isinstance(value, int) or value < 0):
            raise CaseFormatError(f"{key} is a set count, 0 or more, or null")
    settings = capture.CaptureSettings(
        trigger_set=case.get("trigger_set"),
        pretrig=int(case.get("cfg_pretrig", 0)),
        post_blocks=int(case.get("cfg_post_blocks", 0)),
        stop=case.get("stop_set"),
        holds=holds,
        dropped=case.get("dropped_blocks"),
        ring_depth=ring_depth)
    if not 0 <= settings.post_blocks <= 0xFFFF:
        raise CaseFormatError("cfg_post_blocks is a 16-bit number")
    trig_fall = case.get("cfg_trig_fall")
    if trig_fall is not None and trig_fall not in (0, 1):
        raise CaseFormatError("cfg_trig_fall is 0 or 1")
    release_2_2 = any(key in case for key in ("cfg_trig_both", "trig_level", "edge_trials"))
    trig_both = case.get("cfg_trig_both", 0)
    level = case.get("trig_level", 0)
    trials = case.get("edge_trials", [])
    if trig_both not in (0, 1) or level not in (0, 1):
        raise CaseFormatError("cfg_trig_both and trig_level are 0 or 1")
    if len(trials) > MAX_TRIALS:
        raise CaseFormatError(f"at most {MAX_TRIALS} edge trials")
    outcomes = judge_trials(trials, trig_fall or 0, trig_both, level)
    if trials and (outcomes[:-1] != [0] * (len(trials) - 1) or outcomes[-1] != (settings.trigger_set is not None)):
        raise CaseFormatError(f"the trials trigger at {outcomes}, where only the last may, at the trigger set")
    result = capture.capture(outputs, settings, margin=LATENCY_SETS)

    # The stream must decode to the blocks that were coded
    decoded = capture.decode(result.words, last=capture.last_flags(len(result.words)))
    if [(block.channel, block.sequence, block.samples) for block in decoded] != \
            [(block.channel, block.sequence, block.samples) for block in result.blocks]:
        raise AssertionError("the stream does not decode to its own blocks")

    short = next((len(block.samples) for block in result.blocks if block.short), 0)
    bench = case.get("bench", {})
    if any(not isinstance(value, int) for value in bench.values()):
        raise CaseFormatError("bench values are integers")

    def number(value):
        return NONE if value is None else value & NONE

    cfg = [
        (count, "strobes"),
        (sets, "sets in the samples file"),
        (number(settings.trigger_set), "trigger set"),
        (settings.pretrig, "cfg_pretrig"),
        (settings.post_blocks, "cfg_post_blocks"),
        (number(settings.stop), "stop set"),
        (number(result.first_set or 0), "first set of the capture"),
        (number(result.last_set), "last set sent or dropped"),
        (len(result.words), "stream beats"),
        (len(result.blocks), "data blocks"),
        (len({block.sequence for block in result.blocks}), "block indices"),
        (len(result.dropped), "dropped block indices"),
        (result.lost_samples, "samples lost in the ring"),
        (short, "samples in the short block"),
        (len(holds), "tready holds"),
    ]
    for index in range(MAX_HOLDS):
        start, end = holds[index] if index < len(holds) else (NONE, NONE)
        cfg.append((start, f"hold {index} from set"))
        cfg.append((end, f"hold {index} until set"))
    done = (result.done_time + LATENCY_SETS) * capture.CYCLES_PER_SET + capture.BURST_BEATS if result.blocks else 0
    cfg.append((int(done), "cycles from the first strobe to the last beat, an estimate"))
    cfg.append((sum(gaps), "strobe gap cycles"))
    if trig_fall is not None or depth is not None or release_2_2:
        cfg.append((NONE if trig_fall is None else trig_fall, "cfg_trig_fall"))
    if depth is not None or release_2_2:
        cfg.append((NONE if depth is None else depth, "ring_depth"))
    if release_2_2:
        cfg.append((trig_both, "cfg_trig_both"))
        cfg.append((level, "trig_level"))
        cfg.append((IDENTITY[ring_depth], "ID"))
        cfg.append((CONFIG_RESERVED[ring_depth], "reserved CONFIG bits"))
        cfg.append((len(trials), "edge trials"))

    lines = {
        "strobes": [f"{(gap << 16) | word:08x}" for gap, word in zip(gaps, words)],
        "samples": [f"{outputs[channel][s] & 0xFFFFFF:06x}" for s in range(sets) for channel in range(CHANNELS)],
        "stream": [f"{word:016x}" for word in result.words],
        "cfg": [f"{value:08x} // {text}" for value, text in cfg],
    }
    if bench:
        lines["cfg"].append("@20")
        lines["cfg"].extend(f"{value & NONE:08x} // {name}" for name, value in bench.items())
    if trials:
        lines["cfg"].append(f"@{TRIALS_ADDRESS:x}")
        fall, both = trig_fall or 0, trig_both
        for number, (trial, outcome) in enumerate(zip(trials, outcomes)):
            lines["cfg"].append(f"{trial_word(trial, outcome, fall, both):08x} // trial {number}: {trial['kind']}, "
                                f"{'trigger' if outcome else 'no trigger'}")
            fall, both = int(trial.get("trig_fall", fall)), int(trial.get("trig_both", both))
    long_run = " (long run)" if sum(gaps) > SHORT_RUN_CYCLES else ""
    ring = "" if depth is None else f"ring of {depth}, "
    summary = (f"{ring}{count} strobes{long_run}, {sum(gaps)} cycles, {sets} sets, {len(result.words)} beats, "
               f"{len(result.blocks)} blocks, dropped {result.dropped}, lost {result.lost_samples}")
    return lines, summary


def file_texts(name, lines, generator):
    """Contents of every file of a case, each led by its generator's line."""
    first = f"// Generated by {generator} from {name}.json, do not edit\n"
    return {f"{name}.{kind}.hex": first + "".join(line + "\n" for line in body) for kind, body in lines.items()}


def generate(path, generator):
    path = Path(path)
    case = json.loads(path.read_text())
    lines, summary = run_case(case)
    return file_texts(path.stem, lines, generator), summary


def selftest():
    """The event formula, the worked cases of a write that meets an edge, and the register view."""
    failures = []
    checks = 0

    def check(condition, text):
        nonlocal checks
        checks += 1
        if not condition:
            failures.append(text)
            print(f"FAILED: {text}", file=sys.stderr)

    # Events: (sample, previous) is (1, 0) for a rising edge and (0, 1) for a falling one
    for fall in (0, 1):
        check(trigger_event(1, 0, fall, 1) == 1 and trigger_event(0, 1, fall, 1) == 1,
              f"TRIG_BOTH 1, TRIG_FALL {fall}: both edges trigger")
        check(trigger_event(1, 0, fall, 0) == 1 - fall and trigger_event(0, 1, fall, 0) == fall,
              f"TRIG_BOTH 0, TRIG_FALL {fall}: only the selected edge triggers")
        for both in (0, 1):
            check(trigger_event(0, 0, fall, both) == 0 and trigger_event(1, 1, fall, both) == 0,
                  f"TRIG_FALL {fall}, TRIG_BOTH {both}: a steady trig_in makes no event")

    # A write of TRIG_BOTH that meets a falling edge with TRIG_FALL 0: the change sampled at W is judged
    # by the new value, the one sampled at W - 1 by the old one
    for kind, start, expected in (("same", 0, 1), ("before", 0, 0), ("same", 1, 0), ("before", 1, 1)):
        outcome = judge_trials([{"kind": kind, "trig_in": 0, "trig_fall": 0, "trig_both": 1 - start}], 0, start, 1)
        check(outcome == [expected], f"TRIG_BOTH {start} to {1 - start} with a falling edge, {kind}: {outcome}")
    outcome = judge_trials([{"kind": "held", "trig_in": 1, "trig_both": 1}, {"kind": "held", "trig_in": 1, "trig_both": 0},
                            {"kind": "edge", "trig_in": 0}], 0, 0, 1)
    check(outcome == [0, 0, 0], f"TRIG_BOTH changed while trig_in is held high, then a falling edge: {outcome}")

    # Register view and the version rule on ID bits 6:0, which a driver of release 2.2 applies to every
    # ID: TRIG_FALL from minor version 2 on, TRIG_BOTH from 3 on
    for depth, deep in ((256, 0), (512, 1)):
        identity = IDENTITY[depth]
        check(identity >> 16 == 0x4B46 and identity >> 8 & 0xFF == 1 and identity >> 7 & 1 == deep
              and identity & 0x7F == 3, f"ring of {depth}: ID 0x{identity:08X}")
    for identity, fall, both in ((0x4B46_0100, 0, 0), (0x4B46_0102, 1, 0), (0x4B46_0182, 1, 0),
                                 (0x4B46_0103, 1, 1), (0x4B46_0183, 1, 1)):
        minor = identity & 0x7F
        check((minor >= 2, minor >= 3) == (bool(fall), bool(both)),
              f"ID 0x{identity:08X}: TRIG_FALL {fall}, TRIG_BOTH {both}")
    for bit in range(16):
        check(config_refused(1 << bit, 256) == (bit == 4 or bit >= 6), f"standard core, CONFIG bit {bit}")
        check(config_refused(1 << bit, 512) == (bit >= 6), f"deep core, CONFIG bit {bit}")
    check(not config_refused(0xFFFF_002F, 256) and not config_refused(0xFFFF_003F, 512),
          "post-trigger blocks and every defined bit are accepted")

    print(f"acq_model selftest: {checks - len(failures)} of {checks} checks passed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Model of the acquisition core: case description to vectors")
    parser.add_argument("--case", help="case description (JSON)")
    parser.add_argument("--out", help="folder for the vector files")
    parser.add_argument("--selftest", action="store_true",
                        help="check the trigger events and the register view, and exit non-zero on a fault")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.case or not args.out:
        parser.error("--case and --out are needed")
    try:
        texts, summary = generate(args.case, "model/acq_model.py")
    except (capture.CaseError, CaseFormatError, KeyError, ValueError) as error:
        print(f"{args.case}: {error}", file=sys.stderr)
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for file_name, text in texts.items():
        (out / file_name).write_text(text)
    print(f"{Path(args.case).stem}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
