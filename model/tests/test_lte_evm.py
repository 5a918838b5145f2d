import json
import math
import struct
import sys
import time
import types
import zlib
from pathlib import Path

import numpy as np
import pytest

from fhc import evm, lte

MODEL_DIR = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL_DIR))
import run_evm  # noqa: E402

CI_CASE = MODEL_DIR.parent / "tests" / "cases" / "lte" / "ci_8axc_1slot.json"
SEED = 20480


@pytest.fixture(scope="module")
def waveform():
    return lte.synthesize(8, 2, SEED)


def bodies(iq, num_slots):
    layout = lte.symbol_layout(num_slots)
    window = layout.body_start[:, np.newaxis] + np.arange(lte.FFT_SIZE)
    samples = iq[..., 0].astype(float) + 1j * iq[..., 1]
    return np.fft.fft(samples[:, window], axis=-1)


# GENERATOR

def test_layout_matches_normal_cp():
    layout = lte.symbol_layout(20)
    assert len(layout.start) == 140
    assert list(layout.cp_length[:7]) == [160, 144, 144, 144, 144, 144, 144]
    assert layout.end[-1] == 307_200
    assert np.all(layout.start[1:] == layout.end[:-1])
    assert np.all(layout.start[::7] == np.arange(20) * lte.SLOT_SAMPLES)


def test_samples_are_15_bit(waveform):
    assert waveform.iq.dtype == np.int16
    assert waveform.iq.shape == (8, 2 * lte.SLOT_SAMPLES, 2)
    assert waveform.iq.min() >= -16384 and waveform.iq.max() <= 16383


def test_cyclic_prefix_is_symbol_tail(waveform):
    layout = lte.symbol_layout(2)
    for start, cp, end in zip(layout.start, layout.cp_length, layout.end):
        np.testing.assert_array_equal(waveform.iq[:, start:start + cp], waveform.iq[:, end - cp:end])


def test_power_stays_in_occupied_band(waveform):
    power = np.abs(bodies(waveform.iq, 2)) ** 2
    unused = np.setdiff1d(np.arange(lte.FFT_SIZE), lte.SUBCARRIER_BINS)
    assert 0 in unused and len(unused) == 848
    ratio_db = 10 * np.log10(power[..., unused].mean() / power[..., lte.SUBCARRIER_BINS].mean())
    assert ratio_db < -60


def test_subcarriers_carry_reference_symbols(waveform):
    recovered = bodies(waveform.iq, 2)[..., lte.SUBCARRIER_BINS]
    expected = lte.reference_symbols(8, 2, SEED)
    gain = np.vdot(expected, recovered).real / np.vdot(expected, expected).real
    error = np.sqrt(np.mean(np.abs(recovered / gain - expected) ** 2))
    assert error < 1e-3

    levels = np.unique(np.round(expected.real * math.sqrt(42), 6))
    assert list(levels) == [-7, -5, -3, -1, 1, 3, 5, 7]


def test_backoff_papr_and_clipping(waveform):
    assert abs(20 * math.log10(lte.FULL_SCALE / waveform.rms) - lte.DEFAULT_BACKOFF_DB) < 0.1
    assert 8 < waveform.papr_db < 13
    assert waveform.clipped < 1e-4 * waveform.iq.size

    hot = lte.synthesize(2, 1, SEED, backoff_db=6.0)
    at_rail = np.count_nonzero((hot.iq == -16384) | (hot.iq == 16383))
    assert hot.clipped > 100
    assert at_rail >= hot.clipped


def test_carriers_are_independent_and_reproducible(waveform):
    subset = lte.generate(3, 1, SEED, first_axc=2)
    np.testing.assert_array_equal(subset, waveform.iq[2:5, :lte.SLOT_SAMPLES])

    samples = waveform.iq[..., 0].astype(float)
    correlation = np.corrcoef(samples)
    off_diagonal = correlation[~np.eye(8, dtype=bool)]
    assert np.max(np.abs(off_diagonal)) < 0.05

    assert not np.array_equal(lte.generate(1, 1, SEED + 1), waveform.iq[:1, :lte.SLOT_SAMPLES])


def test_full_radio_frame_generates_in_seconds():
    started = time.perf_counter()
    iq = lte.generate(64, 20, SEED)
    assert iq.shape == (64, 307_200, 2)
    assert time.perf_counter() - started < 30


def test_generator_rejects_unknown_modulation():
    with pytest.raises(ValueError, match="modulation"):
        lte.generate(1, 1, SEED, modulation=32)


# EVM

def test_identical_signals_have_zero_evm(waveform):
    result = evm.measure(waveform.iq, waveform.iq)
    assert result.percent == 0
    assert result.per_symbol.shape == (8, 14)
    assert np.all(result.per_axc == 0)


@pytest.mark.parametrize("sigma", [20.0, 200.0])
def test_white_noise_evm_matches_theory(waveform, sigma):
    rng = np.random.default_rng(7)
    noisy = waveform.iq + rng.normal(0, sigma, waveform.iq.shape)

    layout = lte.symbol_layout(2)
    window = (layout.body_start[:, np.newaxis] + np.arange(lte.FFT_SIZE)).ravel()
    signal_power = np.mean(np.sum(waveform.iq[:, window].astype(float) ** 2, axis=-1))
    expected = 100 * math.sqrt(2 * sigma ** 2 * lte.OCCUPIED / lte.FFT_SIZE / signal_power)

    result = evm.measure(waveform.iq, noisy)
    assert result.percent == pytest.approx(expected, rel=0.03)
    assert np.all(np.abs(result.per_axc / expected - 1) < 0.05)


def test_out_of_band_and_prefix_errors_are_ignored(waveform):
    layout = lte.symbol_layout(2)
    test = waveform.iq.astype(float)
    for start, cp in zip(layout.start, layout.cp_length):
        test[:, start:start + cp] += 500

    tone = 1000 * np.exp(2j * np.pi * 700 * np.arange(test.shape[1]) / lte.FFT_SIZE)
    test[..., 0] += tone.real
    test[..., 1] += tone.imag
    assert evm.measure(waveform.iq, test).percent < 1e-9


def test_worst_axc_and_symbol_are_located(waveform):
    layout = lte.symbol_layout(2)
    rng = np.random.default_rng(3)
    test = waveform.iq.astype(float)
    test[5] += rng.normal(0, 30, test[5].shape)
    start, end = layout.body_start[9], layout.end[9]
    test[2, start:end] += rng.normal(0, 300, (end - start, 2))

    result = evm.measure(waveform.iq, test)
    assert result.worst_symbol[:2] == (2, 9)
    assert result.worst_axc == 2
    assert np.count_nonzero(result.per_axc) == 2


def test_partial_spans_of_whole_symbols(waveform):
    rng = np.random.default_rng(11)
    test = waveform.iq + rng.normal(0, 50, waveform.iq.shape)
    full = evm.measure(waveform.iq, test)

    layout = lte.symbol_layout(2)
    begin, stop = layout.start[2], layout.end[9]
    part = evm.measure(waveform.iq[:, begin:stop], test[:, begin:stop], first_sample=begin)
    assert part.first_symbol == 2
    np.testing.assert_allclose(part.per_symbol, full.per_symbol[:, 2:10])

    head = evm.measure(waveform.iq[0, :layout.end[0]], test[0, :layout.end[0]])
    assert head.per_symbol.shape == (1, 1)


@pytest.mark.parametrize("length", [1, 2000, 2207, 2209, 15_359, 15_361])
def test_misaligned_length_is_rejected(waveform, length):
    with pytest.raises(ValueError, match="symbol boundary"):
        evm.measure(waveform.iq[:, :length], waveform.iq[:, :length])


def test_misaligned_start_and_shapes_are_rejected(waveform):
    layout = lte.symbol_layout(2)
    span = slice(layout.start[1] + 16, layout.end[1] + 16)
    with pytest.raises(ValueError, match="not a symbol start"):
        evm.measure(waveform.iq[:, span], waveform.iq[:, span], first_sample=span.start)
    with pytest.raises(ValueError, match="differ in shape"):
        evm.measure(waveform.iq, waveform.iq[:7])
    with pytest.raises(ValueError, match="I and Q last"):
        evm.measure(waveform.iq[..., :1], waveform.iq[..., :1])
    with pytest.raises(ValueError, match="no power"):
        evm.measure(np.zeros((1, lte.SLOT_SAMPLES, 2)), np.ones((1, lte.SLOT_SAMPLES, 2)))


# FULL-SIZE RUN SCRIPT

def fake_compress(step=52, overflow=0, bits=None, corrupt_fcs=False, drop=None):
    def compress(iq, first_bfn, ratio):
        assert first_bfn % 1920 == 0
        recon = (np.rint(iq / step) * step).clip(-16384, 16383).astype(np.int16)
        num_bf = iq.shape[1] // 8
        bits_per_bf = np.full((num_bf, 8), bits or 1920 // ratio, dtype=np.int64)
        frames = []
        for window in range(num_bf // 2):
            body = bytes(34) + bytes(int(bits_per_bf[2 * window:2 * window + 2].sum()) // 8)
            fcs = zlib.crc32(body) ^ (1 if corrupt_fcs else 0)
            frames.append(bytes([0x55] * 7 + [0xD5]) + body + struct.pack("<I", fcs))
        fields = dict(recon=recon, smoothing_overflow=np.full(8, overflow, dtype=np.int64),
                      bits_per_bf=bits_per_bf, frames=frames)
        if drop:
            del fields[drop]
        return types.SimpleNamespace(**fields)
    return compress


def run_script(monkeypatch, tmp_path, compress, *extra):
    module = types.ModuleType("fhc.uplink")
    module.compress = compress
    monkeypatch.setitem(sys.modules, "fhc.uplink", module)
    code = run_evm.main(["--case", str(CI_CASE), "--output-dir", str(tmp_path),
                         "--record-dir", str(tmp_path / "runs"), *extra])
    summary = json.loads((tmp_path / "evm_8axc_1slot.json").read_text())
    return code, summary


def test_run_passes_within_limits(monkeypatch, tmp_path):
    code, summary = run_script(monkeypatch, tmp_path, fake_compress())
    assert code == 0 and summary["pass"]
    ratio_2, ratio_4 = summary["ratios"]
    assert ratio_2["ratio_payload_active"] == 2.0 and ratio_4["ratio_payload_active"] == 4.0
    assert ratio_2["frames"] == 960
    assert ratio_2["link_bits"] == 960 * 8 * (8 + 34 + 4) + ratio_2["payload_bits"]
    assert 0 < ratio_2["evm_percent"] < 1.5
    assert summary["commit"] != "unknown"
    record = next((tmp_path / "runs").glob("evm_8axc_1slot_*.md")).read_text()
    assert "python3 model/run_evm.py --case tests/cases/lte/ci_8axc_1slot.json" in record


@pytest.mark.parametrize("compress, reason", [
    (fake_compress(step=400), "added EVM"),
    (fake_compress(overflow=1), "smoothing overflows"),
    (fake_compress(bits=1000), "payload ratio"),
    (fake_compress(corrupt_fcs=True), "FCS"),
    (fake_compress(drop="bits_per_bf"), "no 'bits_per_bf'"),
])
def test_run_fails_on_missed_limit_or_bad_result(monkeypatch, tmp_path, compress, reason):
    code, summary = run_script(monkeypatch, tmp_path, compress, "--ratios", "2", "--no-record")
    assert code == 1 and not summary["pass"]
    assert any(reason in failure for failure in summary["ratios"][0]["failures"])
    assert not (tmp_path / "runs").exists()


def test_run_fails_without_compression_model(monkeypatch, tmp_path):
    monkeypatch.setitem(sys.modules, "fhc.uplink", None)
    assert run_evm.main(["--case", str(CI_CASE), "--output-dir", str(tmp_path), "--no-record"]) == 2


def test_run_rejects_partial_engine(monkeypatch, tmp_path):
    monkeypatch.setitem(sys.modules, "fhc.uplink", types.SimpleNamespace(compress=fake_compress()))
    assert run_evm.main(["--case", str(CI_CASE), "--axc", "12", "--output-dir", str(tmp_path)]) == 2
