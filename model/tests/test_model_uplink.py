import numpy as np
import pytest

import reference as ref
from conftest import lte_iq, parse_all, reference_downlink, reference_uplink, step_iq

SYMBOL_OFFSETS = (0, 276, 550, 824, 1098, 1372, 1646)


def symbol_flags(first_bfn, num_bf):
    return np.array([ref.symbol_start((first_bfn + b) % 38400) for b in range(num_bf)])


# CASES
# Symbols 0 (276 BFs) and 1 (274 BFs) of a slot. The ratio register goes to 4 in the
# middle of symbol 0, so symbol 1 runs at ratio 4.

RATIO_CHANGE_BF = 100


@pytest.fixture(scope="module")
def two_symbols(model):
    first_bfn, num_bf = 0, 552
    iq = lte_iq(first_bfn, num_bf)
    ratio = np.where(np.arange(num_bf) < RATIO_CHANGE_BF, 2, 4)
    result = model.uplink.compress(iq, first_bfn, ratio)
    return dict(iq=iq, first_bfn=first_bfn, num_bf=num_bf, ratio=ratio, result=result,
                frames=parse_all(result.frames),
                reference=reference_uplink(iq, first_bfn, ratio))


# Non-zero AxC step offsets, entering mid-symbol so that the first BFs are discard BFs
OFFSETS = [((7 * a) % 8) - 4 for a in range(64)]


@pytest.fixture(scope="module")
def with_offsets(model):
    first_bfn, num_bf = 536, 40
    iq = lte_iq(first_bfn, num_bf, seed=77)
    result = model.uplink.compress(iq, first_bfn, 4, offsets=OFFSETS)
    return dict(iq=iq, first_bfn=first_bfn, num_bf=num_bf, result=result, frames=parse_all(result.frames),
                reference=reference_uplink(iq, first_bfn, 4, offsets=OFFSETS))


# Silence through symbol 6, full-scale noise on every AxC from the slot start at BF 1920
@pytest.fixture(scope="module")
def silence_to_full_scale(model):
    first_bfn, num_bf = 1646, 298
    iq = step_iq(num_bf, 274)
    result = model.uplink.compress(iq, first_bfn, 2)
    return dict(iq=iq, first_bfn=first_bfn, num_bf=num_bf, result=result, frames=parse_all(result.frames),
                reference=reference_uplink(iq, first_bfn, 2))


CASES = ["two_symbols", "with_offsets", "silence_to_full_scale"]


@pytest.fixture(params=CASES)
def case(request):
    return request.getfixturevalue(request.param)


# FRAMES

def test_frames_check_every_field(case):
    frames = case["frames"]
    result = case["result"]
    assert len(frames) == case["num_bf"] // 2
    for k, frame in enumerate(frames):
        assert frame["sequence"] == k
        assert frame["bfn"] == (case["first_bfn"] + 2 * k) % 38400
        assert frame["ratio"] == result.ratio[2 * k]
        assert all(length <= ref.SEGMENT_CAP for length in frame["lengths"])


def test_segments_match_model_segments(case):
    for k, frame in enumerate(case["frames"]):
        for e, segment in enumerate(case["result"].segments[k]):
            assert segment.length == frame["lengths"][e]
            data = "".join(format(v, "08b") for v in segment.data)
            assert data[:segment.length] == frame["segments"][e]
            assert segment.capped == case["reference"]["capped"][(k, e)]


# BITSTREAM AGAINST THE TEST REFERENCE

def test_decoded_frames_equal_recon(case):
    windows = {frame["bfn"]: frame for frame in case["frames"]}
    samples, muted = reference_downlink(windows, case["first_bfn"], case["num_bf"])
    np.testing.assert_array_equal(samples, case["result"].recon)
    started = ~case["result"].discard
    assert not muted[started].any()
    assert muted[~started].all()


def test_reference_encoder_gives_the_same_segments(case):
    reference = case["reference"]
    for k, frame in enumerate(case["frames"]):
        for e in range(8):
            assert frame["segments"][e] == reference["segments"][(k, e)], f"window {k} engine {e}"


def test_reference_encoder_gives_the_same_recon_steps_and_counts(case):
    result, reference = case["result"], case["reference"]
    np.testing.assert_array_equal(reference["recon"], result.recon)
    np.testing.assert_array_equal(reference["steps"], result.steps)
    np.testing.assert_array_equal(reference["used"], result.used_bits)
    np.testing.assert_array_equal(reference["overflow"], result.smoothing_overflow)


def test_bits_per_bf_add_raw_samples_and_fill_segments(case):
    result = case["result"]
    starts = symbol_flags(case["first_bfn"], case["num_bf"]) & ~result.discard
    expected = result.used_bits + np.where(starts, 1440, 0)[:, np.newaxis]
    np.testing.assert_array_equal(result.bits_per_bf, expected)
    lengths = np.array([frame["lengths"] for frame in case["frames"]])
    np.testing.assert_array_equal(result.bits_per_bf[0::2] + result.bits_per_bf[1::2], lengths)


def test_steps_follow_the_rate_rule_from_the_counts(case):
    # The controller is rebuilt from U alone, with the model's own counts as input
    result = case["result"]
    ratio = np.broadcast_to(case.get("ratio", result.ratio[0]), (case["num_bf"],))
    for e in range(8):
        controller = ref.RateController()
        started = False
        for b in range(case["num_bf"]):
            bfn = (case["first_bfn"] + b) % 38400
            if not result.discard[b] and not started and ref.symbol_start(bfn):
                started = True
                controller.ratio = None
            if result.discard[b]:
                started = False
            assert controller.step(bfn, int(ratio[b])) == result.steps[b, e], f"BF {bfn} engine {e}"
            controller.emitted(bfn, int(result.used_bits[b, e]))


def test_overflow_counts_capped_windows(case):
    result = case["result"]
    capped = np.array([[case["reference"]["capped"][(k, e)] for e in range(8)]
                       for k in range(case["num_bf"] // 2)])
    np.testing.assert_array_equal(result.capped, capped)
    np.testing.assert_array_equal(result.smoothing_overflow, capped.sum(axis=0))


# SCHEDULE

def test_ratio_change_takes_effect_at_next_symbol_start(two_symbols):
    result = two_symbols["result"]
    assert (result.ratio[:276] == 2).all()
    assert (result.ratio[276:] == 4).all()
    assert [frame["ratio"] for frame in two_symbols["frames"]] == [2] * 138 + [4] * 138
    assert abs(result.steps[300:].mean() - 14) < abs(result.steps[300:].mean() - 6)


def test_windows_never_cross_symbols_and_symbols_start_at_slot_offsets(model):
    first_bfn, num_bf = 1920, 1920
    iq = np.zeros((64, num_bf * 8, 2), dtype=np.int16)
    result = model.uplink.compress(iq, first_bfn, 2)
    headers = []
    for frame in parse_all(result.frames):
        segment = frame["segments"][0]
        assert frame["bfn"] % 2 == 0
        headers.append((frame["bfn"] % 1920, segment[:4]))
    starts = [offset for offset, header in headers if header[0] == "1"]
    assert starts == list(SYMBOL_OFFSETS)
    assert dict(headers)[0] == "1110"
    assert all(header == "1111" for offset, header in headers if offset in SYMBOL_OFFSETS[1:])
    raw = result.bits_per_bf - result.used_bits
    assert list(np.flatnonzero(raw[:, 0])) == list(SYMBOL_OFFSETS)


def test_engines_start_at_first_symbol_start(with_offsets):
    result = with_offsets["result"]
    # BFs 536 to 549 precede the symbol start at 550
    assert result.discard[:14].all() and not result.discard[14:].any()
    for frame in with_offsets["frames"][:7]:
        assert frame["lengths"] == [8] * 8
        assert all(segment == "11001100" for segment in frame["segments"])


def test_symbol_header_carries_the_offsets(with_offsets):
    frame = with_offsets["frames"][7]
    assert frame["bfn"] == 550
    for e in range(8):
        segment = frame["segments"][e]
        assert segment[:4] == "1111"
        offsets = [ref.from_twos(segment[9 + 3 * m:12 + 3 * m]) for m in range(8)]
        assert offsets == OFFSETS[8 * e:8 * e + 8]


# SEGMENT CAP

def test_cap_case_segments_stay_under_the_cap(silence_to_full_scale):
    result = silence_to_full_scale["result"]
    lengths = np.array([frame["lengths"] for frame in silence_to_full_scale["frames"]])
    assert lengths.max() <= 2288
    # The step from silence must trip the cap in the first windows after it
    first_noise_window = 274 // 2
    assert result.capped[first_noise_window:].any(axis=1).sum() > 0
    assert result.smoothing_overflow.sum() == result.capped.sum() > 0
    capped = result.capped
    # A capped segment stopped because its next item did not fit
    assert (lengths[capped] > 2288 - 33).all()


def test_lte_full_load_has_no_smoothing_overflow(two_symbols):
    # Requirement: no smoothing overflow at full load on the LTE test carriers
    assert two_symbols["result"].smoothing_overflow.sum() == 0, \
        f"capped windows per engine {two_symbols['result'].smoothing_overflow.tolist()}, " \
        f"first at window BFs {sorted(set(two_symbols['result'].window_bfn[np.flatnonzero(two_symbols['result'].capped.any(axis=1))].tolist()))}"


# BF DROPPED BY THE RADIO RX BRIDGE
# Symbol 5 and the start of symbol 6 at ratio 2, with eng_in_discard set on BF 1472 alone,
# as the uplink timing sets it for a BF that the bridge drops after its first beat.

DROP_FIRST_BFN = 1372
DROP_NUM_BF = 298
DROP_INDEX = 100
DROP_RESUME = 274                  # index of the symbol start 1646


@pytest.fixture(scope="module")
def dropped_bf(model):
    iq = lte_iq(DROP_FIRST_BFN, DROP_NUM_BF, seed=91)
    discard = np.zeros(DROP_NUM_BF, dtype=bool)
    discard[DROP_INDEX] = True
    resume_bfn = DROP_FIRST_BFN + DROP_RESUME
    return dict(iq=iq, discard=discard,
                result=model.uplink.compress(iq, DROP_FIRST_BFN, 2, discard=discard),
                undisturbed=model.uplink.compress(iq, DROP_FIRST_BFN, 2),
                fresh=model.uplink.compress(iq[:, DROP_RESUME * 8:], resume_bfn, 2,
                                            first_sequence=DROP_RESUME // 2))


def test_dropped_bf_gives_discard_bfs_to_the_next_symbol_start(dropped_bf):
    result = dropped_bf["result"]
    assert not result.discard[:DROP_INDEX].any()
    assert result.discard[DROP_INDEX:DROP_RESUME].all()
    assert not result.discard[DROP_RESUME:].any()
    frames = parse_all(result.frames)
    for frame in frames[DROP_INDEX // 2:DROP_RESUME // 2]:
        assert frame["lengths"] == [8] * 8
        assert all(segment == "11001100" for segment in frame["segments"])
    assert frames[DROP_RESUME // 2]["bfn"] == 1646
    assert all(segment[:4] == "1111" for segment in frames[DROP_RESUME // 2]["segments"])


def test_dropped_bf_leaves_no_trace_from_the_next_symbol_start(dropped_bf):
    # From the restart the output equals that of a run that starts at the same symbol
    # start, so the rate controller carries nothing over from the drop.
    result, fresh = dropped_bf["result"], dropped_bf["fresh"]
    assert result.frames[DROP_RESUME // 2:] == fresh.frames
    np.testing.assert_array_equal(result.recon[:, DROP_RESUME * 8:], fresh.recon)
    np.testing.assert_array_equal(result.steps[DROP_RESUME:], fresh.steps)
    np.testing.assert_array_equal(result.used_bits[DROP_RESUME:], fresh.used_bits)
    # Without the drop the bucket runs on into symbol 6, which gives other steps there.
    assert (dropped_bf["undisturbed"].steps[DROP_RESUME:] != result.steps[DROP_RESUME:]).any()
    assert result.frames[:DROP_INDEX // 2] == dropped_bf["undisturbed"].frames[:DROP_INDEX // 2]


def test_dropped_bf_matches_the_test_reference(dropped_bf):
    result = dropped_bf["result"]
    reference = reference_uplink(dropped_bf["iq"], DROP_FIRST_BFN, 2, discard=dropped_bf["discard"])
    for k, frame in enumerate(parse_all(result.frames)):
        for e in range(8):
            assert frame["segments"][e] == reference["segments"][(k, e)], f"window {k} engine {e}"
    np.testing.assert_array_equal(reference["steps"][DROP_RESUME:], result.steps[DROP_RESUME:])
    np.testing.assert_array_equal(reference["recon"], result.recon)
