#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from fhc import links, lte, params as p, uplink  # noqa: E402
from fhc.downlink import decompress  # noqa: E402
from fhc.timing import bf_flags, bf_numbers  # noqa: E402
from fhc.uplink import compress, to_engine_order  # noqa: E402

SAMPLE_MASK = (1 << p.SAMPLE_BITS) - 1
FULL_SCALE = 1 << (p.SAMPLE_BITS - 1)


# SOURCES

def lte_source(source, first_bfn, num_samples):
    num_axc = source.get("num_axc", p.NUM_AXC)
    offset = (first_bfn % p.BF_PER_SLOT) * p.SAMPLES_PER_BF
    num_slots = -(-(offset + num_samples) // (p.BF_PER_SLOT * p.SAMPLES_PER_BF))
    waveform = lte.generate(num_axc, num_slots, source["seed"], source.get("backoff_db", lte.DEFAULT_BACKOFF_DB),
                            source.get("qam_order", lte.DEFAULT_MODULATION))
    iq = np.zeros((p.NUM_AXC, num_samples, 2), dtype=np.int64)
    iq[:num_axc] = waveform[:, offset:offset + num_samples]
    return iq


def noise(seed, shape):
    return np.random.default_rng(seed).integers(-FULL_SCALE, FULL_SCALE, size=shape)


def mixed_source(source, first_bfn, num_bf):
    # Every engine's AxCs draw one of four loads per window, so that long segments follow
    # short ones in the framer's send order
    num_samples = num_bf * p.SAMPLES_PER_BF
    shape = (p.NUM_AXC, num_samples, 2)
    rng = np.random.default_rng(source.get("seed", 1))
    small = source.get("small_amplitude", 64)
    loads = [np.zeros(shape, dtype=np.int64), rng.integers(-small, small, size=shape),
             lte_source(source, first_bfn, num_samples), rng.integers(-FULL_SCALE, FULL_SCALE, size=shape)]
    window = (first_bfn + np.arange(num_bf)) // p.BF_PER_WINDOW - first_bfn // p.BF_PER_WINDOW
    choice = rng.integers(0, len(loads), size=(window[-1] + 1, p.NUM_ENGINES))
    iq = np.zeros(shape, dtype=np.int64)
    for b in range(num_bf):
        samples = slice(b * p.SAMPLES_PER_BF, (b + 1) * p.SAMPLES_PER_BF)
        for e in range(p.NUM_ENGINES):
            axcs = slice(e * p.AXC_PER_ENGINE, (e + 1) * p.AXC_PER_ENGINE)
            iq[axcs, samples] = loads[choice[window[b], e]][axcs, samples]
    return iq


def long_after_short(segments, long_bits, short_bits):
    """Windows in which a copy stream (engines 0 to 3, 4 to 7) has a long segment after a short one."""
    found = []
    half = p.NUM_ENGINES // 2
    for window in segments:
        lengths = [s.length for s in window]
        for stream in (lengths[:half], lengths[half:]):
            if any(stream[i] >= long_bits and min(stream[:i]) <= short_bits for i in range(1, half)):
                found.append((window[0].bf_number, lengths))
                break
    return found


def make_source(source, first_bfn, num_bf):
    num_samples = num_bf * p.SAMPLES_PER_BF
    shape = (p.NUM_AXC, num_samples, 2)
    kind = source["kind"]
    if kind == "lte":
        return lte_source(source, first_bfn, num_samples)
    if kind == "zeros":
        return np.zeros(shape, dtype=np.int64)
    if kind == "ramp":
        position = np.arange(num_samples)[np.newaxis, :] * source.get("slope", 37) \
            + 977 * np.arange(p.NUM_AXC)[:, np.newaxis]
        ramp = (position + FULL_SCALE) % (2 * FULL_SCALE) - FULL_SCALE
        return np.stack([ramp, -1 - ramp], axis=-1)
    if kind == "noise":
        return noise(source.get("seed", 1), shape)
    if kind == "step":
        # Silence, then full-scale noise on every AxC from a symbol start
        at = source["at_bf"]
        if not bf_flags(bf_numbers(first_bfn + at, 1))[0][0]:
            raise ValueError(f"step at BF index {at} is not a symbol start")
        iq = noise(source.get("seed", 1), shape)
        iq[:, :at * p.SAMPLES_PER_BF] = 0
        return iq
    if kind == "mixed":
        return mixed_source(source, first_bfn, num_bf)
    raise ValueError(f"unknown source kind {kind!r}")


def per_bf_ratio(case, num_bf):
    ratio = np.full(num_bf, case.get("ratio", 2))
    for index, value in case.get("ratio_changes", []):
        ratio[index:] = value
    return ratio


def per_bf_discard(case, num_bf):
    discard = np.zeros(num_bf, dtype=bool)
    for first, last in case.get("discard", []):
        discard[first:last + 1] = True
    return discard


# WRITERS

def hexes(values, digits):
    return " ".join(f"{int(v) & ((1 << (4 * digits)) - 1):0{digits}x}" for v in values)


def sample_hexes(values):
    return " ".join(f"{int(v) & SAMPLE_MASK:04x}" for v in values)


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def engine_cycles(x):
    """(num_bf, engine, sample, component) to (num_bf, cycle, engine)."""
    return x.transpose(0, 2, 3, 1).reshape(x.shape[0], p.CORE_CYCLES_PER_BF, p.NUM_ENGINES)


def offset_registers(offsets):
    registers = []
    for engine in range(p.NUM_ENGINES):
        value = 0
        for m in range(p.AXC_PER_ENGINE):
            value |= (int(offsets[p.AXC_PER_ENGINE * engine + m]) & 7) << (3 * m)
        registers.append(value)
    return registers


class HeldStep(uplink.RateController):
    step = 0

    def begin_bf(self, symbol_start, ratio_register, restart):
        super().begin_bf(symbol_start, ratio_register, restart)
        return self.step


def peer_compress(iq, first_bfn, ratio, offsets, discard, first_sequence, step):
    HeldStep.step = step
    controller = uplink.RateController
    uplink.RateController = HeldStep
    try:
        return compress(iq, first_bfn, ratio, offsets=offsets, discard=discard,
                        first_sequence=first_sequence).frames
    finally:
        uplink.RateController = controller


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write RTL testbench vectors for one case")
    parser.add_argument("--case", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--first-sequence", type=int,
                        help="sequence number of the first frame (default from the case, else 0)")
    parser.add_argument("--check-reference", action="store_true",
                        help="also run the reference paths and fail if they disagree")
    args = parser.parse_args(argv)

    case = json.loads(args.case.read_text())
    first_bfn = case.get("first_bfn", 0)
    num_bf = case["num_bf"]
    iq = make_source(case["source"], first_bfn, num_bf)
    for first, last in case.get("silent_bfs", []):
        iq[:, first * p.SAMPLES_PER_BF:(last + 1) * p.SAMPLES_PER_BF] = 0
    ratio = per_bf_ratio(case, num_bf)
    discard = per_bf_discard(case, num_bf)
    offsets = np.array(case.get("offsets", [0] * p.NUM_AXC))
    bfn = bf_numbers(first_bfn, num_bf)
    symbol_start, slot_start = bf_flags(bfn)

    first_sequence = args.first_sequence if args.first_sequence is not None else case.get("first_sequence", 0)
    ul = compress(iq, first_bfn, ratio, offsets=offsets, discard=discard, trace=True, first_sequence=first_sequence)

    # peer_step: the peer compresses the same source with its step index held at this
    # value, which caps every segment at a low step, and the downlink carries its frames.
    peer_frames = ul.frames
    if "peer_step" in case:
        peer_frames = peer_compress(iq, first_bfn, ratio, offsets, discard, first_sequence, case["peer_step"])

    lost = set(case.get("dl_lost", []))
    corrupt = set(case.get("dl_corrupt", []))
    dl_frames = []
    for index, frame in enumerate(peer_frames):
        if index in corrupt:
            frame = frame[:-1] + bytes([frame[-1] ^ 0xFF])
        dl_frames.append(frame)
    # A frame of dl_late arrives after its playout point. A frame of dl_duplicate is sent
    # again right after itself with one byte inverted (a negative index counts from the end).
    late = set(case.get("dl_late", []))
    duplicates = {}
    for index, flip in case.get("dl_duplicate", []):
        copy = bytearray(dl_frames[index])
        copy[flip] ^= 0xFF
        duplicates[index] = bytes(copy)
    dl = decompress(dl_frames, first_bfn, num_bf, lost=lost, late=late, duplicates=duplicates)

    if args.check_reference:
        ul_ref = compress(iq, first_bfn, ratio, offsets=offsets, discard=discard, path="reference",
                          first_sequence=first_sequence)
        dl_ref = decompress(dl_frames, first_bfn, num_bf, lost=lost, path="reference", late=late,
                            duplicates=duplicates)
        checks = {
            "recon": np.array_equal(ul.recon, ul_ref.recon),
            "bits": np.array_equal(ul.bits_per_bf, ul_ref.bits_per_bf),
            "steps": np.array_equal(ul.steps, ul_ref.steps),
            "capped": np.array_equal(ul.capped, ul_ref.capped),
            "frames": ul.frames == ul_ref.frames,
            "downlink": np.array_equal(dl.samples, dl_ref.samples) and np.array_equal(dl.mute_start, dl_ref.mute_start),
        }
        failed = [name for name, good in checks.items() if not good]
        if failed:
            print(f"error: fast and reference paths differ in {', '.join(failed)}", file=sys.stderr)
            return 1

    # Mixed loads must give the send orders that the case is about
    if case["source"]["kind"] == "mixed":
        source = case["source"]
        found = long_after_short(ul.segments, source.get("long_bits", 2000), source.get("short_bits", 1000))
        for bf_number, lengths in found[:4]:
            print(f"window {bf_number}: segments of {', '.join(map(str, lengths))} bits")
        print(f"{len(found)} of {len(ul.segments)} windows have a long segment after a short one in a copy stream")
        if len(found) < source.get("min_windows", 1):
            print(f"error: fewer than {source.get('min_windows', 1)} such windows", file=sys.stderr)
            return 1

    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    # Configuration
    config = [int(ratio[0] == 4)] + offset_registers(offsets)
    playout_offset = case.get("playout_offset", p.PLAYOUT_OFFSET_DEFAULT)
    launch_offset = case.get("launch_offset", p.LAUNCH_OFFSET_DEFAULT)
    write_lines(out / "config.txt", [f"{config[0]:01x} {hexes(config[1:], 8)} {launch_offset:03x} "
                                     f"{playout_offset:03x} {num_bf:04x} {len(ul.frames):04x}"])

    # Uplink engines
    x_cycles = engine_cycles(to_engine_order(iq))
    recon_cycles = engine_cycles(to_engine_order(ul.recon.astype(np.int64)))
    engine_in, recon_lines = [], []
    for b in range(num_bf):
        flags = f"{int(symbol_start[b]):x} {int(slot_start[b]):x} {int(discard[b]):x} {int(ratio[b] == 4):x}"
        for t in range(p.CORE_CYCLES_PER_BF):
            engine_in.append(f"{bfn[b]:04x} {t:02x} {flags} {sample_hexes(x_cycles[b, t])}")
            recon_lines.append(f"{bfn[b]:04x} {t:02x} {sample_hexes(recon_cycles[b, t])}")
    write_lines(out / "ul_engine_in.txt", engine_in)
    write_lines(out / "ul_recon.txt", recon_lines)

    prediction, quantized, rice_k, code_length = (engine_cycles(a) for a in ul.trace)
    trace_lines = []
    for b in range(num_bf):
        for t in range(p.CORE_CYCLES_PER_BF):
            fields = [f"{int(prediction[b, t, e]) & SAMPLE_MASK:04x} {int(quantized[b, t, e]) & 0x1FFFF:05x} "
                      f"{int(rice_k[b, t, e]):x} {int(code_length[b, t, e]):02x}" for e in range(p.NUM_ENGINES)]
            trace_lines.append(f"{bfn[b]:04x} {t:02x} " + " ".join(fields))
    write_lines(out / "ul_trace.txt", trace_lines)

    write_lines(out / "ul_steps.txt", [
        f"{bfn[b]:04x} {int(ul.ratio[b] == 4):x} {int(ul.discard[b]):x} {hexes(ul.steps[b], 2)} "
        f"{hexes(ul.used_bits[b], 3)} {hexes(ul.buckets[b] & ((1 << p.RC_BUCKET_BITS) - 1), 4)}"
        for b in range(num_bf)])

    write_lines(out / "ul_segments.txt", [
        f"{s.bf_number:04x} {s.engine:x} {s.length:03x} {int(s.capped):x}" + "".join(f" {v:02x}" for v in s.data)
        for window in ul.segments for s in window])
    write_lines(out / "ul_frames.txt", [f"{len(f):04x} " + " ".join(f"{v:02x}" for v in f) for f in ul.frames])
    write_lines(out / "ul_overflow.txt", [hexes(ul.smoothing_overflow, 8)])
    write_lines(out / "fh_words.txt", [f"{int(w):06x}" for w in links.fronthaul_words(ul.frames)])
    write_lines(out / "radio_rx_words.txt", [f"{int(w):011x}" for w in links.radio_words(iq, first_bfn)])

    # Downlink
    dl_in = [None if i in lost else f for i, f in enumerate(dl_frames)]
    write_lines(out / "fh_rx_words.txt", [f"{int(w):06x}" for w in links.fronthaul_words(dl_in)])
    out_cycles = engine_cycles(to_engine_order(dl.samples.astype(np.int64)))
    dl_lines = []
    for b in range(num_bf):
        for t in range(p.CORE_CYCLES_PER_BF):
            mute = sum(1 << e for e in range(p.NUM_ENGINES) if dl.mute_start[b, e] <= t)
            dl_lines.append(f"{bfn[b]:04x} {t:02x} {int(symbol_start[b]):x} {int(slot_start[b]):x} {mute:02x} "
                            f"{sample_hexes(out_cycles[b, t])}")
    write_lines(out / "dl_engine_out.txt", dl_lines)
    tx_words = links.radio_bf_words(dl.samples, bfn, dl.mute)
    write_lines(out / "radio_tx_bfs.txt", [f"{int(w):011x}" for w in tx_words.ravel()])
    write_lines(out / "dl_counters.txt", [hexes([dl.frames_rx, dl.fcs_error, dl.header_error, dl.sequence_gap,
                                                 dl.missing_window, dl.late_frame], 8)])

    print(f"{args.case.name}: {num_bf} BFs from {first_bfn}, {len(ul.frames)} frames, overflow "
          f"{ul.smoothing_overflow.tolist()}, downlink muted BFs {int(dl.mute.sum())}, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
