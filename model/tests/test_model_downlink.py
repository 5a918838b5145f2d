import numpy as np
import pytest

from conftest import lte_iq, parse_all, reference_downlink

# Symbol 5 (274 BFs from 1372) and the start of symbol 6 at 1646
FIRST_BFN = 1372
NUM_BF = 286
NEXT_SYMBOL = 1646 - FIRST_BFN
LOST_WINDOW = 20                  # BFs 1412 and 1413


@pytest.fixture(scope="module")
def uplink(model):
    iq = lte_iq(FIRST_BFN, NUM_BF, seed=99)
    return model.uplink.compress(iq, FIRST_BFN, 2)


@pytest.fixture(scope="module")
def clean(model, uplink):
    return model.downlink.decompress(uplink.frames, FIRST_BFN, NUM_BF)


def bf_samples(samples, b):
    return samples[:, 8 * b:8 * b + 8]


def test_clean_downlink_equals_uplink_recon(uplink, clean):
    np.testing.assert_array_equal(clean.samples, uplink.recon)
    assert not clean.mute.any()
    assert (clean.frames_rx, clean.fcs_error, clean.header_error, clean.sequence_gap, clean.missing_window) \
        == (NUM_BF // 2, 0, 0, 0, 0)


def check_loss(clean, lossy, first_lost_bf):
    for b in range(NUM_BF):
        if b < first_lost_bf or b >= NEXT_SYMBOL:
            np.testing.assert_array_equal(bf_samples(lossy.samples, b), bf_samples(clean.samples, b),
                                          err_msg=f"BF index {b}")
            assert not lossy.mute[b]
        else:
            assert lossy.mute[b] and lossy.engine_mute[b].all(), f"BF index {b} not muted"
            assert not bf_samples(lossy.samples, b).any()


def test_lost_frame_mutes_its_symbol_and_recovers_bit_exact(model, uplink, clean):
    lossy = model.downlink.decompress(uplink.frames, FIRST_BFN, NUM_BF, lost={LOST_WINDOW})
    check_loss(clean, lossy, 2 * LOST_WINDOW)
    assert (lossy.frames_rx, lossy.sequence_gap, lossy.missing_window) == (NUM_BF // 2 - 1, 1, 1)


def test_lost_symbol_start_frame_mutes_whole_symbol(model, uplink, clean):
    lossy = model.downlink.decompress(uplink.frames, FIRST_BFN, NUM_BF, lost={0})
    check_loss(clean, lossy, 0)


def test_corrupted_fcs_counts_and_mutes(model, uplink, clean):
    frames = list(uplink.frames)
    frames[LOST_WINDOW] = frames[LOST_WINDOW][:-1] + bytes([frames[LOST_WINDOW][-1] ^ 0xFF])
    lossy = model.downlink.decompress(frames, FIRST_BFN, NUM_BF)
    check_loss(clean, lossy, 2 * LOST_WINDOW)
    assert (lossy.fcs_error, lossy.header_error, lossy.missing_window) == (1, 0, 1)


def test_corrupted_header_counts_and_mutes(model, uplink, clean):
    frames = list(uplink.frames)
    frame = bytearray(frames[LOST_WINDOW])
    frame[30] ^= 0x10                               # a segment length bit, caught by the header CRC
    frames[LOST_WINDOW] = bytes(frame)
    lossy = model.downlink.decompress(frames, FIRST_BFN, NUM_BF)
    check_loss(clean, lossy, 2 * LOST_WINDOW)
    assert (lossy.fcs_error, lossy.header_error) == (0, 1)


def flipped(frame, index):
    copy = bytearray(frame)
    copy[index] ^= 0xFF
    return bytes(copy)


def test_duplicate_failing_its_fcs_removes_the_committed_window(model, uplink, clean):
    frame = uplink.frames[LOST_WINDOW]
    for index in (-1, 60):                          # the FCS, then a segment byte
        lossy = model.downlink.decompress(uplink.frames, FIRST_BFN, NUM_BF,
                                          duplicates={LOST_WINDOW: flipped(frame, index)})
        check_loss(clean, lossy, 2 * LOST_WINDOW)
        assert (lossy.frames_rx, lossy.fcs_error, lossy.sequence_gap, lossy.missing_window) \
            == (NUM_BF // 2, 1, 0, 1)


def test_good_duplicate_is_played(model, uplink, clean):
    lossy = model.downlink.decompress(uplink.frames, FIRST_BFN, NUM_BF,
                                      duplicates={LOST_WINDOW: uplink.frames[LOST_WINDOW]})
    np.testing.assert_array_equal(lossy.samples, clean.samples)
    assert (lossy.frames_rx, lossy.fcs_error, lossy.sequence_gap, lossy.missing_window) \
        == (NUM_BF // 2 + 1, 0, 1, 0)


def test_late_frame_counts_and_mutes(model, uplink, clean):
    lossy = model.downlink.decompress(uplink.frames, FIRST_BFN, NUM_BF, late={LOST_WINDOW})
    check_loss(clean, lossy, 2 * LOST_WINDOW)
    assert (lossy.frames_rx, lossy.late_frame, lossy.sequence_gap, lossy.missing_window) \
        == (NUM_BF // 2 - 1, 1, 1, 1)


def test_reference_decoder_agrees_on_the_lossy_stream(model, uplink):
    lossy = model.downlink.decompress(uplink.frames, FIRST_BFN, NUM_BF, lost={LOST_WINDOW})
    windows = {frame["bfn"]: frame for k, frame in enumerate(parse_all(uplink.frames)) if k != LOST_WINDOW}
    samples, muted = reference_downlink(windows, FIRST_BFN, NUM_BF)
    np.testing.assert_array_equal(samples, lossy.samples)
    np.testing.assert_array_equal(muted.any(axis=1), lossy.mute)


def test_discard_window_mutes_until_next_symbol(model):
    iq = lte_iq(FIRST_BFN, NUM_BF, seed=5)
    discard = np.zeros(NUM_BF, dtype=bool)
    discard[60:64] = True
    uplink = model.uplink.compress(iq, FIRST_BFN, 4, discard=discard)
    assert uplink.discard[60:NEXT_SYMBOL].all() and not uplink.discard[NEXT_SYMBOL:].any()
    assert not uplink.discard[:60].any()
    downlink = model.downlink.decompress(uplink.frames, FIRST_BFN, NUM_BF)
    assert downlink.mute[60:NEXT_SYMBOL].all() and not downlink.mute[:60].any()
    assert not downlink.mute[NEXT_SYMBOL:].any()
    np.testing.assert_array_equal(downlink.samples, uplink.recon)
