import json
import sys
from pathlib import Path

import numpy as np
import pytest

TESTS_DIR = Path(__file__).resolve().parent
MODEL_DIR = TESTS_DIR.parent
sys.path.insert(0, str(MODEL_DIR))
sys.path.insert(0, str(TESTS_DIR))

import reference as ref  # noqa: E402


FULL_SCALE = 16384


# INPUTS

def lte_iq(first_bfn, num_bf, seed=20480, backoff_db=13.0):
    """64 AxCs of LTE test carrier starting at first_bfn, built from the project's generator."""
    from fhc import lte
    offset = (first_bfn % 1920) * 8
    num_slots = -(-(offset + num_bf * 8) // (1920 * 8))
    iq = lte.generate(64, num_slots, seed, backoff_db)
    return iq[:, offset:offset + num_bf * 8].astype(np.int16)


def step_iq(num_bf, at_bf, seed=3):
    """Silence, then full-scale noise on every AxC from BF index at_bf."""
    rng = np.random.default_rng(seed)
    iq = rng.integers(-FULL_SCALE, FULL_SCALE, size=(64, num_bf * 8, 2)).astype(np.int16)
    iq[:, :at_bf * 8] = 0
    return iq


def per_bf(value, num_bf):
    array = np.asarray(value)
    return np.full(num_bf, int(array)) if array.ndim == 0 else array


# REFERENCE RUNS

def reference_uplink(iq, first_bfn, ratio, offsets=None, discard=None, engines=range(8)):
    """Encode with the test reference. Returns per-engine segments, recon, steps and counts."""
    num_bf = iq.shape[1] // 8
    ratio = per_bf(ratio, num_bf)
    discard = per_bf(False if discard is None else discard, num_bf)
    offsets = [0] * 64 if offsets is None else [int(v) for v in offsets]
    values = iq.tolist()

    def samples(bfn, axc, n, part):
        return values[axc][((bfn - first_bfn) % 38400) * 8 + n][part]

    out = {"segments": {}, "capped": {}, "steps": np.zeros((num_bf, 8), dtype=int),
           "used": np.zeros((num_bf, 8), dtype=int), "overflow": np.zeros(8, dtype=int),
           "recon": np.zeros_like(iq)}
    for e in engines:
        engine = ref.Compressor(e)
        for w in range(num_bf // 2):
            b = 2 * w
            bfn = (first_bfn + b) % 38400
            bits, recon, capped = engine.encode_window(
                bfn, samples, (int(ratio[b]), int(ratio[b + 1])), offsets,
                (bool(discard[b]), bool(discard[b + 1])))
            out["segments"][(w, e)] = bits
            out["capped"][(w, e)] = capped
            for (rb, axc, n, part), y in recon.items():
                out["recon"][axc, ((rb - first_bfn) % 38400) * 8 + n, part] = y
        for b in range(num_bf):
            bfn = (first_bfn + b) % 38400
            out["steps"][b, e] = engine.steps[bfn]
            out["used"][b, e] = engine.counts[bfn]
        out["overflow"][e] = engine.overflows
    return out


def reference_downlink(windows, first_bfn, num_bf, engines=range(8)):
    """Decode parsed frames {first BF number: parsed frame} with the test reference.
    Returns (samples, muted) with muted[b, e] set for BFs the decoder mutes."""
    samples = np.zeros((64, num_bf * 8, 2), dtype=np.int16)
    muted = np.zeros((num_bf, 8), dtype=bool)
    for e in engines:
        decoder = ref.Decompressor(e)
        for w in range(num_bf // 2):
            bfn = (first_bfn + 2 * w) % 38400
            frame = windows.get(bfn)
            bits = None if frame is None else frame["segments"][e]
            length = 0 if frame is None else frame["lengths"][e]
            out, mutes = decoder.decode_window(bfn, bits, length)
            for (rb, axc, n, part), y in out.items():
                samples[axc, ((rb - first_bfn) % 38400) * 8 + n, part] = 0 if y is None else y
            for rb, flag in mutes.items():
                muted[(rb - first_bfn) % 38400, e] = flag
    return samples, muted


def parse_all(frames):
    return [ref.parse_frame(frame) for frame in frames]


@pytest.fixture(scope="session")
def model():
    import fhc.downlink
    import fhc.links
    import fhc.uplink
    return fhc


def load_case(name):
    return json.loads((MODEL_DIR.parent / "tests" / "cases" / "model" / name).read_text())
