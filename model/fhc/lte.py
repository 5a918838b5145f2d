import math
from typing import NamedTuple

import numpy as np

# CARRIER NUMEROLOGY
SAMPLE_RATE = 30_720_000
FFT_SIZE = 2048
OCCUPIED = 1200
SYMBOLS_PER_SLOT = 7
SLOT_SAMPLES = 15_360
SLOTS_PER_RADIO_FRAME = 20
CP_FIRST = 160
CP_OTHER = 144

# SAMPLE FORMAT
FULL_SCALE = 16384                 # I and Q each span -16384..16383
DEFAULT_BACKOFF_DB = 13.0          # full scale over RMS of one component
DEFAULT_MODULATION = 64
MODULATIONS = (4, 16, 64, 256)

# Occupied FFT bins in subcarrier order -600..-1, +1..+600
SUBCARRIER_BINS = np.concatenate([np.arange(FFT_SIZE - OCCUPIED // 2, FFT_SIZE),
                                  np.arange(1, OCCUPIED // 2 + 1)])


class SymbolLayout(NamedTuple):
    start: np.ndarray              # first sample of the cyclic prefix
    cp_length: np.ndarray

    @property
    def body_start(self):
        return self.start + self.cp_length

    @property
    def end(self):
        return self.body_start + FFT_SIZE


class Waveform(NamedTuple):
    iq: np.ndarray                 # int16 (num_axc, num_samples, 2)
    clipped: int                   # I or Q values limited to full scale
    rms: float                     # per component, after quantization
    papr_db: float                 # peak over mean of |I + jQ|^2


def symbol_layout(num_slots):
    cp_slot = np.full(SYMBOLS_PER_SLOT, CP_OTHER)
    cp_slot[0] = CP_FIRST
    cp_length = np.tile(cp_slot, num_slots)
    start = np.concatenate([[0], np.cumsum(cp_length + FFT_SIZE)[:-1]])
    return SymbolLayout(start.astype(np.int64), cp_length.astype(np.int64))


def _check_modulation(modulation):
    if modulation not in MODULATIONS:
        raise ValueError(f"modulation must be one of {MODULATIONS} (QAM order), got {modulation}")
    return math.isqrt(modulation)


def axc_symbols(seed, axc, num_symbols, modulation=DEFAULT_MODULATION):
    levels_per_axis = _check_modulation(modulation)

    # One generator per antenna-carrier keeps carriers independent and lets a
    # subset or a shorter run reproduce the same symbols as the full case.
    rng = np.random.default_rng([seed, axc])
    draws = rng.integers(0, levels_per_axis, size=(num_symbols, OCCUPIED, 2), dtype=np.int64)

    amplitude = 2 * draws - (levels_per_axis - 1)
    norm = math.sqrt(2 * (modulation - 1) / 3)
    return (amplitude[..., 0] + 1j * amplitude[..., 1]) / norm


def reference_symbols(num_axc, num_slots, seed, modulation=DEFAULT_MODULATION, first_axc=0):
    num_symbols = num_slots * SYMBOLS_PER_SLOT
    return np.stack([axc_symbols(seed, first_axc + a, num_symbols, modulation) for a in range(num_axc)])


def synthesize(num_axc, num_slots, seed, backoff_db=DEFAULT_BACKOFF_DB,
               modulation=DEFAULT_MODULATION, first_axc=0):
    if num_axc < 1 or num_slots < 1:
        raise ValueError("num_axc and num_slots must be at least 1")
    _check_modulation(modulation)

    layout = symbol_layout(num_slots)
    num_symbols = len(layout.start)
    num_samples = num_slots * SLOT_SAMPLES

    # Gather map from output sample to (symbol, IFFT output index)
    symbol_of_sample = np.repeat(np.arange(num_symbols), layout.cp_length + FFT_SIZE)
    fft_index = (np.arange(num_samples) - layout.body_start[symbol_of_sample]) % FFT_SIZE

    # Unit-power QAM on 1200 bins gives 600 per component after an unscaled IFFT
    target_rms = FULL_SCALE * 10 ** (-backoff_db / 20)
    gain = FFT_SIZE * target_rms / math.sqrt(OCCUPIED / 2)

    iq = np.empty((num_axc, num_samples, 2), dtype=np.int16)
    grid = np.zeros((num_symbols, FFT_SIZE), dtype=np.complex128)
    clipped = 0
    power_sum = 0.0
    peak_power = 0.0

    for a in range(num_axc):
        grid[:, SUBCARRIER_BINS] = axc_symbols(seed, first_axc + a, num_symbols, modulation)
        body = np.fft.ifft(grid, axis=1) * gain
        wave = body[symbol_of_sample, fft_index]

        components = np.rint(np.stack([wave.real, wave.imag], axis=-1))
        over = (components < -FULL_SCALE) | (components > FULL_SCALE - 1)
        clipped += int(np.count_nonzero(over))
        np.clip(components, -FULL_SCALE, FULL_SCALE - 1, out=components)
        iq[a] = components

        power = np.sum(components * components, axis=-1)
        power_sum += float(power.sum())
        peak_power = max(peak_power, float(power.max()))

    mean_power = power_sum / (num_axc * num_samples)
    return Waveform(iq=iq, clipped=clipped, rms=math.sqrt(mean_power / 2),
                    papr_db=10 * math.log10(peak_power / mean_power))


def generate(num_axc, num_slots, seed, backoff_db=DEFAULT_BACKOFF_DB,
             modulation=DEFAULT_MODULATION, first_axc=0):
    return synthesize(num_axc, num_slots, seed, backoff_db, modulation, first_axc).iq


def load_case(path):
    import json
    with open(path) as handle:
        case = json.load(handle)
    required = ("seed", "num_axc", "num_slots", "backoff_db", "qam_order")
    missing = [key for key in required if key not in case]
    if missing:
        raise ValueError(f"{path}: case lacks {', '.join(missing)}")
    if case["qam_order"] not in MODULATIONS:
        raise ValueError(f"{path}: qam_order {case['qam_order']} is not one of {MODULATIONS}")
    return case


def write_case(case, path):
    waveform = synthesize(case["num_axc"], case["num_slots"], case["seed"],
                          case["backoff_db"], case["qam_order"])
    np.save(path, waveform.iq)
    return waveform


if __name__ == "__main__":
    import argparse
    import pathlib

    parser = argparse.ArgumentParser(description="Write the samples of an LTE case to an .npy file")
    parser.add_argument("case", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    args.output.parent.mkdir(parents=True, exist_ok=True)
    result = write_case(load_case(args.case), args.output)
    print(f"{args.output}: shape {result.iq.shape}, rms {result.rms:.1f}, "
          f"papr {result.papr_db:.2f} dB, clipped {result.clipped}")
