from typing import NamedTuple

import numpy as np

from fhc import params as p
from fhc.bits import BitReader
from fhc.engine import COMMAND, SAMPLE_MAX, SAMPLE_MIN, Component, clamp, step_size
from fhc.fast import LockstepEngines, clamp as clamp_array
from fhc.framing import FrameError, parse_frame, parse_header
from fhc.timing import bf_flags, bf_numbers
from fhc.uplink import from_engine_order

NOT_MUTED = p.CORE_CYCLES_PER_BF


class DecodeError(Exception):
    pass


class ParsedBF:
    """What the bit parser of one engine found in one BF."""

    def __init__(self):
        self.mute_start = NOT_MUTED          # first muted engine cycle
        self.restart = False
        self.step = 0
        self.offsets = [0] * p.AXC_PER_ENGINE
        self.values = [0] * p.CORE_CYCLES_PER_BF   # raw sample or quantized residual q


class DownlinkResult(NamedTuple):
    samples: np.ndarray            # int16 (64, n, 2) toward the radio TX
    mute: np.ndarray               # (num_bf,) any engine muted, the marker mute flag
    engine_mute: np.ndarray        # (num_bf, 8)
    mute_start: np.ndarray         # (num_bf, 8) first muted engine cycle, 128 when not muted
    bf_number: np.ndarray
    frames_rx: int                 # committed
    fcs_error: int
    header_error: int
    sequence_gap: int
    late_frame: int
    missing_window: int


def _signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


class BitParser:
    """Bit pointer side of one decompressor. Only the Rice sums are needed to parse."""

    def __init__(self):
        self.muted = True
        self.cycle = 0
        self.rice_sum = [p.RICE_SUM_INIT] * p.COMPONENTS

    def mute_window(self, count):
        self.muted = True
        out = []
        for _ in range(count):
            parsed = ParsedBF()
            parsed.mute_start = 0
            out.append(parsed)
        return out

    def parse_window(self, data, length, kinds):
        reader = BitReader(data, length)
        out = []
        for kind in kinds:
            parsed = ParsedBF()
            out.append(parsed)
            if self.muted and kind == "normal":
                parsed.mute_start = 0
                continue
            try:
                self._parse_bf(reader, kind, parsed)
            except DecodeError:
                parsed.mute_start = self.cycle
                self.muted = True
        return out

    def _parse_bf(self, reader, kind, parsed):
        self.cycle = 0
        first_coded = 0

        # Header
        if reader.remaining() == 0:
            # Capped before the header, decoded as a normal BF. A symbol start always
            # carries its header, so a missing one there is an error.
            if kind != "normal":
                raise DecodeError("symbol start without header")
        else:
            try:
                enable = reader.read(1)
                if enable == 0:
                    if kind != "normal":
                        raise DecodeError("normal header at a symbol start")
                    parsed.step = reader.read(p.STEP_INDEX_BITS)
                else:
                    command = reader.read(3)
                    if command == p.CMD_DISCARD:
                        raise DecodeError("discard BF")
                    if kind == "normal" or command != COMMAND[kind]:
                        raise DecodeError("command does not match the BF")
                    parsed.step = reader.read(p.STEP_INDEX_BITS)
                    parsed.offsets = [_signed(reader.read(p.AXC_OFFSET_BITS), p.AXC_OFFSET_BITS)
                                      for _ in range(p.AXC_PER_ENGINE)]
                    parsed.restart = True
            except ValueError as error:
                raise DecodeError(str(error))

        # Raw samples
        if parsed.restart:
            self.muted = False
            self.rice_sum = [p.RICE_SUM_INIT] * p.COMPONENTS
            first_coded = p.RAW_SAMPLES * p.COMPONENTS
            for t in range(first_coded):
                self.cycle = t
                try:
                    parsed.values[t] = _signed(reader.read(p.SAMPLE_BITS), p.SAMPLE_BITS)
                except ValueError as error:
                    raise DecodeError(str(error))

        # Codes, with the bit reader inlined because this loop sets the decoder's speed
        bits, pointer, length = reader.bits, reader.pointer, reader.length
        rice_sum, values = self.rice_sum, parsed.values
        escape_ones, escape_bits = p.RICE_ESCAPE_ONES, p.RICE_ESCAPE_BITS
        escape_end = length - escape_ones
        for t in range(first_coded, p.CORE_CYCLES_PER_BF):
            c = t % p.COMPONENTS
            total = rice_sum[c]
            u = 0
            if pointer < length:
                k = (total >> p.RICE_K_SHIFT).bit_length()
                zero = bits.find("0", pointer, pointer + escape_ones if pointer <= escape_end else length)
                if zero < 0:
                    start = pointer + escape_ones
                    if start + escape_bits > length:
                        self.cycle = t
                        raise DecodeError("code past segment length")
                    u = int(bits[start:start + escape_bits], 2)
                    pointer = start + escape_bits
                else:
                    ones = zero - pointer
                    pointer = zero + 1
                    if pointer + k > length:
                        self.cycle = t
                        raise DecodeError("code past segment length")
                    u = (ones << k) | (int(bits[pointer:pointer + k], 2) if k else 0)
                    pointer += k
            rice_sum[c] = total + u - (total >> p.RICE_SUM_SHIFT)
            values[t] = u >> 1 if u % 2 == 0 else -((u + 1) >> 1)
        reader.pointer = pointer


# ARITHMETIC

class ReferenceDecoder:
    def __init__(self):
        self.components = [Component() for _ in range(p.COMPONENTS)]
        self.offsets = [0] * p.AXC_PER_ENGINE

    def run_bf(self, parsed):
        out = [0] * p.CORE_CYCLES_PER_BF
        first_coded = 0
        if parsed.restart:
            for component in self.components:
                component.restart()
            self.offsets = list(parsed.offsets)
            first_coded = p.RAW_SAMPLES * p.COMPONENTS
        for t in range(p.CORE_CYCLES_PER_BF):
            component = self.components[t % p.COMPONENTS]
            if t < first_coded:
                y = parsed.values[t]
                component.shift_in(y)
            else:
                q = parsed.values[t]
                d = step_size(parsed.step, self.offsets[(t % p.COMPONENTS) // 2])
                y = clamp(component.predict() + q * d, SAMPLE_MIN, SAMPLE_MAX)
                component.update(q, 2 * q if q >= 0 else -2 * q - 1, y)
            out[t] = y if t < parsed.mute_start else 0
        return out


def _lockstep_bf(lockstep, parsed_engines):
    steps = np.array([bf.step for bf in parsed_engines], dtype=np.int64)
    values = np.array([bf.values for bf in parsed_engines], dtype=np.int64).reshape(
        p.NUM_ENGINES, p.SAMPLES_PER_BF, p.COMPONENTS)
    first_coded = 0
    if any(bf.restart for bf in parsed_engines):
        lockstep.restart(np.array([bf.offsets for bf in parsed_engines], dtype=np.int64))
        first_coded = p.RAW_SAMPLES
        for n in range(first_coded):
            lockstep.h[..., 1:] = lockstep.h[..., :-1]
            lockstep.h[..., 0] = values[:, n]
    recon = values.copy()
    d = lockstep.step_sizes(steps)
    for n in range(first_coded, p.SAMPLES_PER_BF):
        q = values[:, n]
        y = clamp_array(lockstep.predict() + q * d, SAMPLE_MIN, SAMPLE_MAX)
        lockstep.advance(q, np.where(q >= 0, 2 * q, -2 * q - 1), y)
        recon[:, n] = y
    mute_start = np.array([bf.mute_start for bf in parsed_engines])
    cycles = np.arange(p.CORE_CYCLES_PER_BF).reshape(p.SAMPLES_PER_BF, p.COMPONENTS)
    recon[cycles[np.newaxis] >= mute_start[:, np.newaxis, np.newaxis]] = 0
    return recon


# DEFRAMER AND PLAYOUT

def deframe(frames, lost=frozenset(), late=frozenset(), duplicates=None):
    """Commit windows by first BF number in arrival order. Returns (windows, counters).

    A frame with a good header takes its window's slot back before any segment is written,
    so a later frame of a committed window that then fails removes the window. Frames in
    late arrive after their playout point and are counted but not committed. duplicates
    maps a frame index to a copy that arrives right after that frame."""
    duplicates = duplicates or {}
    arrivals = []
    for index, frame in enumerate(frames):
        if index not in lost:
            arrivals.append((frame, index in late))
        if index in duplicates:
            arrivals.append((duplicates[index], False))

    windows = {}
    counters = {"frames_rx": 0, "fcs_error": 0, "header_error": 0, "sequence_gap": 0, "late_frame": 0}
    previous = None
    for frame, arrives_late in arrivals:
        try:
            _, bf_number, _, _ = parse_header(frame)
            windows.pop(bf_number, None)
            window = parse_frame(frame)
        except FrameError as error:
            counters[f"{error.kind}_error"] += 1
            continue
        if arrives_late:
            counters["late_frame"] += 1
            continue
        if previous is not None and window.sequence != (previous + 1) & 0xFFFF:
            counters["sequence_gap"] += 1
        previous = window.sequence
        counters["frames_rx"] += 1
        windows[window.bf_number] = window
    return windows, counters


def decompress(frames, first_bfn, num_bf, lost=frozenset(), path="fast", late=frozenset(), duplicates=None):
    """Radio TX output for BFs first_bfn to first_bfn + num_bf - 1 from the received frames."""
    if first_bfn % p.BF_PER_WINDOW:
        raise ValueError("first_bfn must be even")
    windows, counters = deframe(frames, set(lost), set(late), duplicates)
    bfn = bf_numbers(first_bfn, num_bf)
    symbol_start, slot_start = bf_flags(bfn)
    kinds = np.where(slot_start, "slot", np.where(symbol_start, "symbol", "normal"))

    parsers = [BitParser() for _ in range(p.NUM_ENGINES)]
    reference = path == "reference"
    decoders = [ReferenceDecoder() for _ in range(p.NUM_ENGINES)] if reference else None
    lockstep = None if reference else LockstepEngines()

    samples = np.zeros((num_bf, p.NUM_ENGINES, p.SAMPLES_PER_BF, p.COMPONENTS), dtype=np.int64)
    mute_start = np.full((num_bf, p.NUM_ENGINES), NOT_MUTED, dtype=np.int64)
    missing = 0
    for first in range(0, num_bf, p.BF_PER_WINDOW):
        count = min(p.BF_PER_WINDOW, num_bf - first)
        window = windows.get(int(bfn[first]))
        if window is None:
            missing += 1
            parsed = [parser.mute_window(count) for parser in parsers]
        else:
            parsed = [parser.parse_window(window.segments[e], window.lengths[e], list(kinds[first:first + count]))
                      for e, parser in enumerate(parsers)]
        for i in range(count):
            b = first + i
            engines_bf = [parsed[e][i] for e in range(p.NUM_ENGINES)]
            mute_start[b] = [bf.mute_start for bf in engines_bf]
            if reference:
                for e, decoder in enumerate(decoders):
                    samples[b, e] = np.array(decoder.run_bf(engines_bf[e])).reshape(p.SAMPLES_PER_BF, p.COMPONENTS)
            elif (mute_start[b] > 0).any():
                samples[b] = _lockstep_bf(lockstep, engines_bf)

    engine_mute = mute_start < NOT_MUTED
    return DownlinkResult(samples=from_engine_order(samples).astype(np.int16), mute=engine_mute.any(axis=1),
                          engine_mute=engine_mute, mute_start=mute_start, bf_number=bfn,
                          missing_window=missing, **counters)
