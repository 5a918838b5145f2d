from typing import NamedTuple

import numpy as np

from fhc import params as p
from fhc.engine import CompressorEngine, RateController, bf_kind
from fhc.fast import ITEMS_PER_BF, LockstepEngines, pack_segments
from fhc.framing import MAC_DST_DEFAULT, MAC_SRC_DEFAULT, build_frame
from fhc.timing import bf_flags, bf_numbers

SAMPLE_MIN = -(1 << (p.SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (p.SAMPLE_BITS - 1)) - 1
PACK_WINDOWS = 64


class Segment(NamedTuple):
    bf_number: int
    engine: int
    length: int                    # bits
    capped: bool
    data: bytes                    # padded to whole bytes


class UplinkResult(NamedTuple):
    recon: np.ndarray              # int16 (64, n, 2), what the decompressors output
    smoothing_overflow: np.ndarray # capped windows per engine
    bits_per_bf: np.ndarray        # (num_bf, 8) with headers and raw samples
    used_bits: np.ndarray          # (num_bf, 8) rate controller count U, no raw samples
    steps: np.ndarray              # (num_bf, 8)
    buckets: np.ndarray            # (num_bf, 8) bucket D after each update
    ratio: np.ndarray              # (num_bf,) ratio in effect
    discard: np.ndarray            # (num_bf,) the engines emitted discard BFs
    muted: np.ndarray              # (num_bf, 8) the decoder mutes this BF
    capped: np.ndarray             # (num_windows, 8)
    window_bfn: np.ndarray         # (num_windows,) first BF number
    segments: list                 # per window, eight Segment, or None without a bitstream
    frames: list                   # bytes from preamble to FCS
    trace: tuple = None            # prediction, q, k and code length, (num_bf, engine, sample, component)


# ENGINE ORDER

def to_engine_order(iq):
    """(64, n, 2) to (num_bf, engine, sample, component)."""
    num_bf = iq.shape[1] // p.SAMPLES_PER_BF
    x = iq.reshape(p.NUM_ENGINES, p.AXC_PER_ENGINE, num_bf, p.SAMPLES_PER_BF, 2)
    return x.transpose(2, 0, 3, 1, 4).reshape(num_bf, p.NUM_ENGINES, p.SAMPLES_PER_BF, p.COMPONENTS)


def from_engine_order(x):
    num_bf = x.shape[0]
    y = x.reshape(num_bf, p.NUM_ENGINES, p.SAMPLES_PER_BF, p.AXC_PER_ENGINE, 2)
    return y.transpose(1, 3, 0, 2, 4).reshape(p.NUM_AXC, num_bf * p.SAMPLES_PER_BF, 2)


def _per_bf(value, num_bf, name):
    array = np.asarray(value)
    if array.ndim == 0:
        array = np.full(num_bf, int(array))
    if array.shape != (num_bf,):
        raise ValueError(f"{name} must be a scalar or have one value per BF")
    return array


def _check(iq, first_bfn, ratio, offsets, discard):
    iq = np.asarray(iq)
    if iq.ndim != 3 or iq.shape[0] != p.NUM_AXC or iq.shape[2] != 2 or iq.shape[1] % p.SAMPLES_PER_BF:
        raise ValueError(f"iq must be (64, n, 2) with n a multiple of 8, got {iq.shape}")
    if iq.min(initial=0) < SAMPLE_MIN or iq.max(initial=0) > SAMPLE_MAX:
        raise ValueError("iq holds values outside 15-bit two's complement")
    if first_bfn % p.BF_PER_WINDOW or not 0 <= first_bfn < p.BF_PER_RADIO_FRAME:
        raise ValueError(f"first_bfn {first_bfn} must be an even BF number")
    num_bf = iq.shape[1] // p.SAMPLES_PER_BF
    ratio = _per_bf(ratio, num_bf, "ratio")
    if not np.isin(ratio, list(p.TARGET_BITS)).all():
        raise ValueError("ratio must be 2 or 4")
    offsets = np.zeros(p.NUM_AXC, dtype=np.int64) if offsets is None else np.asarray(offsets, dtype=np.int64)
    if offsets.shape == (p.NUM_AXC,):
        offsets = np.broadcast_to(offsets, (num_bf, p.NUM_AXC))
    if offsets.shape != (num_bf, p.NUM_AXC) or offsets.min() < -4 or offsets.max() > 3:
        raise ValueError("offsets must hold 64 values from -4 to 3, once or for every BF")
    discard = _per_bf(False if discard is None else discard, num_bf, "discard").astype(bool)
    return iq.astype(np.int64), num_bf, ratio, offsets.reshape(num_bf, p.NUM_ENGINES, p.AXC_PER_ENGINE), discard


def compress(iq, first_bfn, ratio, offsets=None, discard=None, path="fast", bitstream=True,
             mac_dst=MAC_DST_DEFAULT, mac_src=MAC_SRC_DEFAULT, trace=False, first_sequence=0):
    """Compress 64 AxCs. ratio and discard may hold one value per BF (register and
    eng_in_discard). offsets holds the 64 AxC step offsets, or one set per BF as the
    registers read, which the engines load at every symbol start."""
    iq, num_bf, ratio_register, offsets, discard_in = _check(iq, first_bfn, ratio, offsets, discard)
    x = to_engine_order(iq)
    bfn = bf_numbers(first_bfn, num_bf)
    symbol_start, slot_start = bf_flags(bfn)
    reference = path == "reference"
    if path not in ("fast", "reference"):
        raise ValueError("path is 'fast' or 'reference'")

    recon = np.zeros_like(x)
    bits = np.zeros((num_bf, p.NUM_ENGINES), dtype=np.int64)
    used = np.zeros_like(bits)
    steps = np.zeros_like(bits)
    buckets = np.zeros_like(bits)
    ratio_used = np.zeros(num_bf, dtype=np.int64)
    discard_out = np.zeros(num_bf, dtype=bool)
    muted = np.zeros((num_bf, p.NUM_ENGINES), dtype=bool)
    num_windows = (num_bf + 1) // p.BF_PER_WINDOW
    capped = np.zeros((num_windows, p.NUM_ENGINES), dtype=bool)
    lengths = np.zeros((num_windows, p.NUM_ENGINES), dtype=np.int64)

    controllers = [RateController(int(ratio_register[0])) for _ in range(p.NUM_ENGINES)]
    if reference:
        engines = [CompressorEngine() for _ in range(p.NUM_ENGINES)]
        segment_data = np.empty((num_windows, p.NUM_ENGINES), dtype=object)
    else:
        lockstep = LockstepEngines()
        if trace:
            lockstep.trace = []
        # Items of the windows not yet packed, a block of PACK_WINDOWS at a time
        items = np.zeros((PACK_WINDOWS, p.NUM_ENGINES, p.BF_PER_WINDOW * ITEMS_PER_BF), dtype=np.int64)
        item_lengths = np.zeros_like(items)
    window_bfn = bfn[::p.BF_PER_WINDOW]
    segments = [] if reference or bitstream else None
    frames = []

    def close_block(stop):
        first = len(frames)
        if reference:
            packed = [segment_data[w, e] for w in range(first, stop) for e in range(p.NUM_ENGINES)]
        else:
            rows = stop - first
            packed, packed_bits = pack_segments(items[:rows].reshape(-1, items.shape[2]),
                                                item_lengths[:rows].reshape(-1, items.shape[2]))
            assert (packed_bits.reshape(-1, p.NUM_ENGINES) == lengths[first:stop]).all()
            items[:] = 0
            item_lengths[:] = 0
        for i, w in enumerate(range(first, stop)):
            window_segments = [Segment(int(window_bfn[w]), e, int(lengths[w, e]), bool(capped[w, e]),
                                       packed[i * p.NUM_ENGINES + e]) for e in range(p.NUM_ENGINES)]
            segments.append(window_segments)
            frames.append(build_frame(first_sequence + w, int(window_bfn[w]),
                                      int(ratio_used[w * p.BF_PER_WINDOW] == 4),
                                      [s.data for s in window_segments],
                                      [s.length for s in window_segments], mac_dst, mac_src))

    started = False
    for b in range(num_bf):
        window, half = divmod(b, p.BF_PER_WINDOW)

        # Engine start and discard
        restart = False
        if discard_in[b]:
            started = False
        elif symbol_start[b] and not started:
            started = restart = True
        kind = bf_kind(symbol_start[b], slot_start[b], not started)
        discard_out[b] = not started

        # Rate control
        for e, controller in enumerate(controllers):
            steps[b, e] = controller.begin_bf(bool(symbol_start[b]), int(ratio_register[b]), restart)
            buckets[b, e] = controller.bucket
        ratio_used[b] = controllers[0].ratio

        # Engines
        if reference:
            for e, engine in enumerate(engines):
                if half == 0:
                    engine.begin_window()
                out, used[b, e], raw_bits, muted[b, e] = engine.run_bf(
                    kind, int(steps[b, e]), [int(v) for v in x[b, e].ravel()],
                    [int(v) for v in offsets[b, e]])
                recon[b, e] = np.array(out).reshape(p.SAMPLES_PER_BF, p.COMPONENTS)
                bits[b, e] = used[b, e] + raw_bits
                capped[window, e] |= engine.capped
                lengths[window, e] = engine.segment.length
                segment_data[window, e] = engine.segment.to_bytes()
        else:
            if half == 0:
                lockstep.begin_window()
            recon[b], bits[b], raw_bits, muted[b], values, item_length = lockstep.run_bf(
                kind, steps[b], x[b], offsets[b])
            used[b] = bits[b] - raw_bits
            capped[window] |= lockstep.capped
            lengths[window] = lockstep.length
            if bitstream:
                cols = slice(half * ITEMS_PER_BF, (half + 1) * ITEMS_PER_BF)
                items[window % PACK_WINDOWS, :, cols] = values
                item_lengths[window % PACK_WINDOWS, :, cols] = item_length

        for e, controller in enumerate(controllers):
            controller.end_bf(int(used[b, e]))

        # Segments and frames
        window_closed = half == p.BF_PER_WINDOW - 1 or b == num_bf - 1
        if segments is not None and window_closed and ((window + 1) % PACK_WINDOWS == 0 or b == num_bf - 1):
            close_block(window + 1)

    return UplinkResult(
        recon=from_engine_order(recon).astype(np.int16),
        smoothing_overflow=capped.sum(axis=0).astype(np.int64),
        bits_per_bf=bits, used_bits=used, steps=steps, buckets=buckets, ratio=ratio_used,
        discard=discard_out, muted=muted, capped=capped, window_bfn=window_bfn,
        segments=segments, frames=frames,
        trace=tuple(np.stack(part) for part in zip(*lockstep.trace)) if trace and not reference else None)
