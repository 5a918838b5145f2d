#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from fhc import params as p  # noqa: E402
from fhc.framing import build_frame, parse_frame  # noqa: E402
from fhc.links import frame_words  # noqa: E402

CYCLES = p.CORE_CYCLES_PER_BF
SAMPLE_MASK = (1 << p.SAMPLE_BITS) - 1
RING_BITS = 72
PART_BITS = 24
SEGMENT_QUEUE = 8
# A smoothing-ring word is written this many core cycles after the engine cycle of the
# item that completes it, and the rest of a window's last item one cycle later.
RING_WRITE_DELAY = 14
HEADER_BITS = {"normal": 6, "symbol": 33, "discard": 4}
UPLINK_SOURCES = (1, 2, 3)


# MODEL VECTORS

class Vectors:
    """The files of model/make_vectors.py that the probes show."""

    def __init__(self, folder):
        folder = Path(folder)
        engine_in = _table(folder / "ul_engine_in.txt")
        self.num_bf = len(engine_in) // CYCLES
        if self.num_bf == 0 or len(engine_in) != self.num_bf * CYCLES:
            raise ValueError(f"{folder}/ul_engine_in.txt does not hold whole BFs")
        engine_in = engine_in.reshape(self.num_bf, CYCLES, -1)
        self.bfn = engine_in[:, 0, 0]
        self.symbol_start = engine_in[:, 0, 2].astype(bool)
        self.slot_start = engine_in[:, 0, 3].astype(bool)
        self.samples_in = engine_in[:, :, 6:14]

        steps = _table(folder / "ul_steps.txt")
        self.discard = steps[:, 2].astype(bool)

        trace = _table(folder / "ul_trace.txt").reshape(self.num_bf, CYCLES, -1)
        self.code_length = trace[:, :, 2 + 3::4]

        self.segments = {}
        for line in (folder / "ul_segments.txt").read_text().split("\n"):
            fields = line.split()
            if fields:
                window = int(fields[0], 16)
                self.segments[(window, int(fields[1], 16))] = (int(fields[2], 16),
                                                                bytes(int(v, 16) for v in fields[4:]))

        engine_out = _table(folder / "dl_engine_out.txt").reshape(self.num_bf, CYCLES, -1)
        self.dl_symbol_start = engine_out[:, 0, 2].astype(bool)
        self.samples_out = engine_out[:, :, 5:13]

        self.frames = [bytes(int(v, 16) for v in line.split()[1:])
                       for line in (folder / "ul_frames.txt").read_text().split("\n") if line.strip()]

    def index_of(self, bf_number):
        found = np.flatnonzero(self.bfn == bf_number)
        if not len(found):
            raise ValueError(f"BF {bf_number} is not in the case")
        return int(found[0])


def _table(path):
    return np.array([[int(v, 16) for v in line.split()] for line in path.read_text().split("\n") if line.strip()],
                    dtype=np.int64)


# PROBES 0 AND 2

def sample_pair_words(samples, symbol_start, group):
    """One word per engine cycle: BF start, symbol start, engine g, engine g+1 mod 8."""
    num_bf = samples.shape[0]
    first = np.zeros((num_bf, CYCLES), dtype=np.int64)
    first[:, 0] = 1
    symbol = first * symbol_start[:, np.newaxis]
    words = (first << 31) | (symbol << 30) | ((samples[:, :, group] & SAMPLE_MASK) << 15) \
        | (samples[:, :, (group + 1) % p.NUM_ENGINES] & SAMPLE_MASK)
    return words.reshape(-1)


def uplink_input_words(vectors, group):
    return sample_pair_words(vectors.samples_in, vectors.symbol_start, group)


def downlink_output_words(vectors, group):
    return sample_pair_words(vectors.samples_out, vectors.dl_symbol_start, group)


# PROBE 1

def item_lengths(vectors, engine):
    """Bits that engine cycle t of each BF appends to the segment, with the cap applied."""
    lengths = np.zeros((vectors.num_bf, CYCLES), dtype=np.int64)
    used = 0
    capped = False
    for b in range(vectors.num_bf):
        if vectors.bfn[b] % p.BF_PER_WINDOW == 0:
            used, capped = 0, False
        kind = "discard" if vectors.discard[b] else "symbol" if vectors.symbol_start[b] else "normal"
        header = HEADER_BITS[kind]
        sent = not capped and used + header <= p.SEGMENT_CAP_BITS
        capped = not sent
        lengths[b, 0] = header if sent else 0
        if kind == "symbol":
            lengths[b, :p.RAW_SAMPLES * p.COMPONENTS] += p.SAMPLE_BITS
        lengths[b] += vectors.code_length[b, :, engine]
        used += int(lengths[b].sum())
        # A code always has at least one bit, so a code cycle without bits is capped
        coded = p.RAW_SAMPLES * p.COMPONENTS if kind == "symbol" else 0
        if not (kind == "discard" and sent) and not vectors.code_length[b, coded:, engine].all():
            capped = True
    return lengths


def ring_writes(vectors, engine):
    """Smoothing-ring writes of one engine as (cycle, window word 0, 72-bit word), with
    cycle counted from engine cycle 0 of the case's first BF."""
    lengths = item_lengths(vectors, engine)
    writes = []
    for b in range(0, vectors.num_bf - 1, p.BF_PER_WINDOW):
        if vectors.bfn[b] % p.BF_PER_WINDOW:
            raise ValueError("the case must start on a window")
        length, data = vectors.segments[(int(vectors.bfn[b]), engine)]
        items = [int(v) for v in lengths[b:b + 2].reshape(-1)]
        if sum(items) != length:
            raise ValueError(f"window {vectors.bfn[b]} engine {engine}: items add up to {sum(items)} bits, "
                             f"the segment has {length}")
        bits = int.from_bytes(data, "big") >> (8 * len(data) - length) if length else 0
        padded = bits << ((length // RING_BITS + 1) * RING_BITS - length)
        words = length // RING_BITS + 1

        def word(index):
            return (padded >> (RING_BITS * (words - 1 - index))) & ((1 << RING_BITS) - 1)

        position = 0
        for t, item in enumerate(items):
            cycle = b * CYCLES + t + RING_WRITE_DELAY
            index = position // RING_BITS
            wrap = position % RING_BITS + item >= RING_BITS
            if wrap:
                writes.append((cycle, index == 0, word(index)))
            if t == len(items) - 1:
                if wrap:
                    writes.append((cycle + 1, False, word(index + 1)))
                else:
                    writes.append((cycle, index == 0, word(index)))
            position += item
    return writes


def segment_words(vectors, engine, arm_cycle, last_cycle):
    """Probe 1 words of cycles arm_cycle + 1 to last_cycle, the ring words dropped and the
    largest queue fill."""
    writes = {}
    for cycle, first, word in ring_writes(vectors, engine):
        writes[cycle] = (first, word)
    queue, part, dropped, largest, words = [], 0, 0, 0, []
    for cycle in range(arm_cycle + 1, last_cycle + 1):
        if queue:
            first, word = queue[0]
            bits = (word >> (PART_BITS * (2 - part))) & ((1 << PART_BITS) - 1)
            words.append((1 << 31) | (part << 29) | (int(first) << 28) | bits)
        else:
            words.append(0)
        write = writes.get(cycle)
        full = len(queue) == SEGMENT_QUEUE
        if queue:
            if part == 2:
                queue.pop(0)
            part = (part + 1) % 3
        if write is not None:
            if full:
                dropped += 1
            else:
                queue.append(write)
        largest = max(largest, len(queue))
    return np.array(words, dtype=np.int64), dropped, largest


# PROBE 3

def with_sequence(frame, sequence):
    """A frame of the case as the chip sends it with its own sequence number."""
    window = parse_frame(frame)
    return build_frame(sequence, window.bf_number, window.ratio_bit, window.segments, window.lengths,
                       frame[p.PREAMBLE_BYTES:p.PREAMBLE_BYTES + 6], frame[p.PREAMBLE_BYTES + 6:p.PREAMBLE_BYTES + 12])


def rx_entry_words(frame, lane, position):
    """Probe 3 words of one frame whose first frame word has counter position `position`."""
    words = frame_words(frame)
    entries, index, position = [], 0, position % 4
    while index < len(words):
        count = min(4 - position, len(words) - index)
        nibbles = 0
        for w in range(4):
            value = (words[index + w] >> (4 * lane)) & 0xF if w < count else 0
            nibbles |= value << (12 - 4 * w)
        entries.append((1 << 31) | (int(index == 0) << 30) | (count << 27) | nibbles)
        index += count
        position = 0
    return entries


# CHECKS

class Capture:
    """A capture as the testbench read it back: its settings, registers and words."""

    def __init__(self, path):
        lines = [line for line in Path(path).read_text().split("\n") if line.strip()]
        if not lines:
            raise ValueError(f"{path} is empty")
        self.path = Path(path)
        fields = dict(item.split("=") for item in lines[0].split())
        needed = ("probe", "group", "source", "trigger_index", "post", "status", "trigger_address", "ring_words",
                  "write_address", "overflow", "sequence_base")
        missing = [name for name in needed if name not in fields]
        if missing:
            raise ValueError(f"{path}: header lacks {', '.join(missing)}")
        for name in needed:
            setattr(self, name, int(fields[name]))
        self.words = np.array([int(line, 16) for line in lines[1:]], dtype=np.int64)


def uplink_trigger(vectors, source, index):
    """Case cycle of the trigger BF, after checking that the source fires there."""
    if not 0 <= index < vectors.num_bf:
        raise ValueError(f"trigger BF index {index} outside the case")
    fires = {1: np.ones(vectors.num_bf, dtype=bool), 2: vectors.symbol_start, 3: vectors.slot_start}[source]
    if not fires[index]:
        raise ValueError(f"source {source} does not fire at BF index {index}")
    return index * CYCLES, fires


def check_registers(capture, errors):
    expected_words = capture.trigger_address + 1 + capture.post
    if capture.status != 3:
        errors.append(f"TRACE_STATUS state {capture.status}, expected 3 (done)")
    if capture.overflow != 0:
        errors.append(f"TRACE_OVERFLOW {capture.overflow}")
    if capture.ring_words != expected_words:
        errors.append(f"TRACE_WORDS {capture.ring_words}, expected {expected_words} "
                      f"(trigger address {capture.trigger_address} + 1 + post depth {capture.post})")
    if capture.write_address != capture.ring_words:
        errors.append(f"TRACE_WRITE_ADDRESS {capture.write_address} with {capture.ring_words} words")
    if len(capture.words) != capture.ring_words:
        errors.append(f"{len(capture.words)} words read back, TRACE_WORDS {capture.ring_words}")


def compare(got, expected, errors, label, limit=8):
    """Word by word, listing the first few differences."""
    if len(got) != len(expected):
        errors.append(f"{label}: {len(got)} words, expected {len(expected)}")
    differ = [i for i in range(min(len(got), len(expected))) if got[i] != expected[i]]
    for i in differ[:limit]:
        errors.append(f"{label}: word {i} is {int(got[i]):08x}, expected {int(expected[i]):08x}")
    if len(differ) > limit:
        errors.append(f"{label}: {len(differ) - limit} more words differ")
    return not differ and len(got) == len(expected)


def expected_uplink_capture(vectors, probe, group, source, trigger_index, pre, post):
    """Exact ring contents of a probe 0 or 1 capture triggered by an uplink source, from the
    arm (pre words before the trigger word) to the last word after it."""
    trigger, fires = uplink_trigger(vectors, source, trigger_index)
    first = trigger - pre
    last = trigger + post
    if first < CYCLES:
        raise ValueError(f"capture starts at case cycle {first}, before the case's second BF")
    if last >= vectors.num_bf * CYCLES:
        raise ValueError(f"capture ends at case cycle {last}, after the case")
    earlier = [b for b in range(-(-first // CYCLES), trigger_index) if fires[b]
               and (source != 1 or vectors.bfn[b] == vectors.bfn[trigger_index])]
    if earlier:
        raise ValueError(f"source {source} would fire first at BF index {earlier[0]}")
    if probe == 0:
        return uplink_input_words(vectors, group)[first:last + 1], 0, 0
    if probe == 1:
        return segment_words(vectors, group, first - 1, last)
    raise ValueError(f"probe {probe} is not anchored to the uplink")


def check_probe2(vectors, capture, errors):
    words = capture.words
    starts = np.flatnonzero(words >> 31)
    if not len(starts):
        errors.append("no BF start in the capture")
        return ""
    offset = int(starts[0])
    stream = downlink_output_words(vectors, capture.group)
    matches = []
    for b in range(vectors.num_bf):
        begin = b * CYCLES - offset
        end = begin + len(words)
        if begin >= 0 and end <= len(stream) and np.array_equal(stream[begin:end], words):
            matches.append(b)
    if len(matches) != 1:
        errors.append(f"the capture matches the downlink output at {len(matches)} BF positions, expected exactly one")
        if not matches:
            best = max(range(vectors.num_bf), key=lambda b: _agreement(stream, words, b * CYCLES - offset))
            begin = best * CYCLES - offset
            if begin >= 0:
                compare(words, stream[begin:begin + len(words)], errors, f"nearest downlink BF index {best}")
        return ""
    return f"word {offset} is engine cycle 0 of downlink BF {int(vectors.bfn[matches[0]])}"


def _agreement(stream, words, begin):
    if begin < 0 or begin + len(words) > len(stream):
        return -1
    return int((stream[begin:begin + len(words)] == words).sum())


def check_probe3(vectors, capture, errors):
    lane = capture.group
    entries = [int(w) for w in capture.words if w]
    if lane >= p.FH_LANES:
        if entries:
            errors.append(f"lane {lane} gives non-zero words")
        return "no lane"
    if not entries:
        errors.append("no RX FIFO entry in the capture")
        return ""
    frames = [with_sequence(frame, capture.sequence_base + k) for k, frame in enumerate(vectors.frames)]
    starts = [i for i, word in enumerate(entries) if word >> 30 & 1]
    if not starts:
        errors.append("no frame start in the capture")
        return ""

    def position_of(entry):
        return (4 - (entry >> 27 & 7)) % 4

    def frame_entries(k, entry):
        return rx_entry_words(frames[k], lane, position_of(entry))

    # The first whole frame in the capture names the case frame, and the rest follow in order
    first = starts[0]
    found = [k for k in range(len(frames)) if _prefix(frame_entries(k, entries[first]), entries[first:])]
    if len(found) != 1:
        errors.append(f"the first frame start matches {len(found)} frames of the case, expected exactly one")
        if not found:
            best = max(range(len(frames)), key=lambda k: sum(a == b for a, b in zip(frame_entries(k, entries[first]),
                                                                                     entries[first:])))
            expected = frame_entries(best, entries[first])
            compare(entries[first:first + len(expected)], expected, errors, f"nearest frame {best}")
        return ""
    k0 = found[0]
    if first > 0:
        if k0 == 0:
            errors.append("entries before the first case frame")
        elif not any(rx_entry_words(frames[k0 - 1], lane, q)[-first:] == entries[:first] for q in range(4)):
            errors.append(f"the {first} entries before frame {k0} are not the end of frame {k0 - 1}")
    index, k = first, k0
    while index < len(entries):
        if k >= len(frames):
            errors.append(f"entries after the last case frame, from entry {index}")
            break
        expected = frame_entries(k, entries[index])
        got = entries[index:index + len(expected)]
        if not compare(got, expected[:len(got)], errors, f"frame {k}"):
            break
        index += len(expected)
        k += 1
    return f"case frames {k0} to {k - 1} in {len(entries)} entries"


def _prefix(expected, got):
    n = min(len(expected), len(got))
    return n > 0 and expected[:n] == got[:n]


def check_capture(vectors, capture):
    """Errors of one capture against the model, and a line that says what was matched."""
    errors = []
    check_registers(capture, errors)
    pre = capture.trigger_address
    note = ""
    if capture.probe in (0, 1):
        if capture.source not in UPLINK_SOURCES:
            errors.append(f"probe {capture.probe} is checked only with an uplink trigger source")
            return errors, note
        try:
            expected, dropped, largest = expected_uplink_capture(vectors, capture.probe, capture.group, capture.source,
                                                        capture.trigger_index, pre, capture.post)
        except ValueError as error:
            errors.append(str(error))
            return errors, note
        if dropped:
            errors.append(f"the model drops {dropped} ring words, TRACE_OVERFLOW {capture.overflow}")
        compare(capture.words, expected, errors, f"probe {capture.probe}")
        note = f"trigger at word {pre}, BF {int(vectors.bfn[capture.trigger_index])}"
        if capture.probe == 1:
            note += f", up to {largest} ring words queued"
    elif capture.probe == 2:
        note = check_probe2(vectors, capture, errors)
    elif capture.probe == 3:
        note = check_probe3(vectors, capture, errors)
    else:
        if capture.words.any():
            errors.append(f"probe {capture.probe} gives non-zero words")
    return errors, note


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected trace words of a case and the check of captures")
    parser.add_argument("--vectors", type=Path, required=True, help="folder written by make_vectors.py")
    commands = parser.add_subparsers(dest="command", required=True)
    expect = commands.add_parser("expect", help="write the words of a probe 0 or 1 capture")
    expect.add_argument("--probe", type=int, choices=(0, 1), required=True)
    expect.add_argument("--group", type=int, required=True)
    expect.add_argument("--source", type=int, choices=UPLINK_SOURCES, required=True)
    expect.add_argument("--trigger-index", type=int, required=True, help="case BF index of the trigger")
    expect.add_argument("--pre", type=int, required=True, help="words before the trigger word")
    expect.add_argument("--post", type=int, required=True, help="TRACE_POST_DEPTH")
    check = commands.add_parser("check", help="compare captures read back by the testbench")
    check.add_argument("captures", type=Path, nargs="+")
    args = parser.parse_args(argv)

    vectors = Vectors(args.vectors)
    if args.command == "expect":
        words, dropped, _ = expected_uplink_capture(vectors, args.probe, args.group, args.source,
                                                 args.trigger_index, args.pre, args.post)
        print("\n".join(f"{int(w):08x}" for w in words))
        return int(dropped > 0)

    failed = 0
    for path in args.captures:
        try:
            capture = Capture(path)
            errors, note = check_capture(vectors, capture)
        except (ValueError, OSError) as error:
            errors, note = [str(error)], ""
        label = f"{path.name}"
        if errors:
            failed += 1
            print(f"{label}: FAIL")
            for error in errors:
                print(f"  {error}")
        else:
            print(f"{label}: probe {capture.probe} group {capture.group}, {len(capture.words)} words equal "
                  f"to the model, {note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
