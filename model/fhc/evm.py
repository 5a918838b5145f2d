import math
from typing import NamedTuple

import numpy as np

from fhc.lte import FFT_SIZE, SLOT_SAMPLES, SUBCARRIER_BINS, symbol_layout


class EvmResult(NamedTuple):
    percent: float                 # over every AxC and symbol
    per_axc: np.ndarray            # percent, one per AxC
    per_symbol: np.ndarray         # percent, (num_axc, num_symbols)
    first_symbol: int              # symbol number of column 0, counted from the slot start
    worst_axc: int
    worst_symbol: tuple            # (axc, symbol column, percent)
    error_power: np.ndarray        # summed |Yd - Yu|^2, (num_axc, num_symbols)
    reference_power: np.ndarray    # summed |Yu|^2, (num_axc, num_symbols)


def _as_complex(samples, name):
    samples = np.asarray(samples)
    if np.iscomplexobj(samples):
        if samples.ndim == 1:
            samples = samples[np.newaxis]
        if samples.ndim != 2:
            raise ValueError(f"{name}: complex input must be (num_samples) or (num_axc, num_samples)")
        return samples.astype(np.complex128)

    if samples.ndim == 2:
        samples = samples[np.newaxis]
    if samples.ndim != 3 or samples.shape[-1] != 2:
        raise ValueError(f"{name}: expected (num_axc, num_samples, 2) with I and Q last, got {samples.shape}")
    samples = samples.astype(np.float64)
    return samples[..., 0] + 1j * samples[..., 1]


def whole_symbols(num_samples, first_sample=0):
    """Return (first symbol, symbol count) of a span that starts and ends on symbol boundaries."""
    offset = first_sample % SLOT_SAMPLES
    num_slots = (offset + num_samples) // SLOT_SAMPLES + 1
    layout = symbol_layout(num_slots)
    starts = list(layout.start)
    ends = list(layout.end)

    if offset not in starts:
        raise ValueError(f"first sample {first_sample} is at offset {offset} in its slot, "
                         f"which is not a symbol start")
    first = starts.index(offset)

    stop = offset + num_samples
    if stop not in ends or num_samples <= 0:
        shorter = max([end for end in ends if end <= stop] + [offset]) - offset
        longer = min(end for end in ends if end > stop) - offset
        raise ValueError(f"{num_samples} samples from offset {offset} do not end on a symbol boundary "
                         f"(nearest whole-symbol lengths are {shorter} and {longer})")
    return first, ends.index(stop) - first + 1


def measure(reference, test, first_sample=0):
    reference = _as_complex(reference, "reference")
    test = _as_complex(test, "test")
    if reference.shape != test.shape:
        raise ValueError(f"reference {reference.shape} and test {test.shape} differ in shape")

    num_axc, num_samples = reference.shape
    first, num_symbols = whole_symbols(num_samples, first_sample)

    # FFT windows skip the cyclic prefix of every symbol
    offset = first_sample % SLOT_SAMPLES
    layout = symbol_layout((offset + num_samples) // SLOT_SAMPLES + 1)
    body_start = layout.body_start[first:first + num_symbols] - offset
    window = body_start[:, np.newaxis] + np.arange(FFT_SIZE)

    error_power = np.empty((num_axc, num_symbols))
    reference_power = np.empty((num_axc, num_symbols))
    for a in range(num_axc):
        expected = np.fft.fft(reference[a][window], axis=1)[:, SUBCARRIER_BINS]
        error = np.fft.fft((test[a] - reference[a])[window], axis=1)[:, SUBCARRIER_BINS]
        reference_power[a] = np.sum(np.abs(expected) ** 2, axis=1)
        error_power[a] = np.sum(np.abs(error) ** 2, axis=1)

    silent = np.argwhere(reference_power == 0)
    if len(silent):
        a, s = silent[0]
        raise ValueError(f"reference has no power on the occupied subcarriers (AxC {a}, symbol {s}), "
                         f"so EVM is undefined")

    per_symbol = 100 * np.sqrt(error_power / reference_power)
    per_axc = 100 * np.sqrt(error_power.sum(axis=1) / reference_power.sum(axis=1))
    percent = 100 * math.sqrt(error_power.sum() / reference_power.sum())
    worst = np.unravel_index(np.argmax(per_symbol), per_symbol.shape)

    return EvmResult(percent=percent, per_axc=per_axc, per_symbol=per_symbol, first_symbol=first,
                     worst_axc=int(np.argmax(per_axc)),
                     worst_symbol=(int(worst[0]), int(worst[1]), float(per_symbol[worst])),
                     error_power=error_power, reference_power=reference_power)
