import numpy as np
import pytest

import reference as ref
from conftest import lte_iq

FIRST_BFN = 1916                  # crosses the slot start at 1920
NUM_BF = 12


@pytest.fixture(scope="module")
def iq():
    return lte_iq(FIRST_BFN, NUM_BF, seed=8)


def test_radio_words_follow_the_link_rules(model, iq):
    words = [int(w) for w in model.links.radio_words(iq, FIRST_BFN)]
    starts = [256 + (3125 * k) // 8 for k in range(NUM_BF)]
    in_bf = set()
    for k, start in enumerate(starts):
        bfn = (FIRST_BFN + k) % 38400
        assert ref.parse_marker(words[start]) == (bfn, int(ref.symbol_start(bfn)), int(bfn % 1920 == 0), 0)
        values = ref.payload_values(words[start + 1:start + 351])
        expected = [[tuple(int(v) for v in iq[axc, 8 * k + n]) for n in range(8)] for axc in range(64)]
        assert values == expected
        assert words[start + 350] >> 4 == 0
        in_bf.update(range(start, start + 351))
    for i, word in enumerate(words):
        if i not in in_bf:
            assert word == ref.idle_word(i, 11), f"word {i}"
    assert min(in_bf) == 256


def test_radio_words_parse_back(model, iq):
    found, errors = model.links.parse_radio_words(model.links.radio_words(iq, FIRST_BFN))
    assert errors == 0
    assert [entry[0] for entry in found] == [(FIRST_BFN + k) % 38400 for k in range(NUM_BF)]


def test_radio_tx_marker_carries_mute(model, iq):
    bfn = np.arange(FIRST_BFN, FIRST_BFN + NUM_BF) % 38400
    mute = np.zeros(NUM_BF, dtype=bool)
    mute[3] = True
    words = model.links.radio_bf_words(iq, bfn, mute)
    for k in range(NUM_BF):
        assert ref.parse_marker(int(words[k, 0]))[3] == int(mute[k])


START_SYNC = 0x2D                 # start word bits [23:18]


def reference_start_word(count):
    upper = START_SYNC << 10 | (count - 1)
    return upper << 8 | ref.crc8(upper, 16)


def test_fronthaul_words_follow_the_link_rules(model, iq):
    frames = model.uplink.compress(iq, FIRST_BFN, 2).frames
    words = [int(w) for w in model.links.fronthaul_words(frames)]
    starts = [256 + (3125 * k) // 4 for k in range(len(frames))]
    in_frame = set()
    previous_end = None
    for start, frame in zip(starts, frames):
        expected = ref.frame_words(frame)
        assert words[start - 1] == reference_start_word(len(expected))
        assert words[start:start + len(expected)] == expected
        assert (expected[-1] & ((1 << (8 * (-len(frame) % 3))) - 1)) == 0
        if previous_end is not None:
            assert start - 1 - previous_end >= 2
        previous_end = start + len(expected)
        in_frame.update(range(start - 1, previous_end))
    for i, word in enumerate(words):
        if i not in in_frame:
            assert word == ref.idle_word(i, 6), f"word {i}"


def test_fronthaul_words_parse_back_with_a_lost_frame(model, iq):
    frames = model.uplink.compress(iq, FIRST_BFN, 2).frames
    stream = model.links.fronthaul_words([None if k == 2 else f for k, f in enumerate(frames)])
    parsed, errors = model.links.parse_fronthaul_words(stream)
    assert errors == 0
    assert parsed == [f for k, f in enumerate(frames) if k != 2]


def pattern_frame(model, sequence):
    """Discard window whose segment 0 runs on with eleven words of the idle pattern from
    counter position 1 (three zero words, an all-ones word, and so on)."""
    pattern = bytes([0xCC, 0, 0]) + b"".join(bytes([0xFF] * 3 if w % 4 == 3 else [0] * 3) for w in range(11))
    segments = [pattern] + [bytes([0xCC])] * 7
    lengths = [8 * len(pattern)] + [8] * 7
    return model.framing.build_frame(sequence, 2 * sequence, 0, segments, lengths)


def test_frame_data_that_looks_idle_is_delivered_whole(model):
    # The pattern starts at frame word 15 and is exactly idle when that word is at counter
    # position 1, which the window spacing gives frames 2 and 6
    frames = [pattern_frame(model, k) for k in range(8)]
    assert all(len(f) == 89 for f in frames)
    stream = [int(w) for w in model.links.fronthaul_words(frames)]
    exact = [start for start in (256 + (3125 * k) // 4 for k in range(8)) if (start + 15) % 4 == 1]
    assert len(exact) == 2
    for start in exact:
        assert stream[start + 15:start + 26] == [ref.idle_word(i, 6) for i in range(start + 15, start + 26)]
    parsed, errors = model.links.parse_fronthaul_words(stream)
    assert errors == 0
    assert parsed == frames


def test_a_damaged_start_word_drops_its_frame_only(model, iq):
    frames = model.uplink.compress(iq, FIRST_BFN, 2).frames
    stream = model.links.fronthaul_words(frames)
    start = 256 + (3125 * 3) // 4
    stream[start - 1] ^= np.uint64(1 << 12)
    parsed, errors = model.links.parse_fronthaul_words(stream)
    assert errors == 1
    assert parsed == [f for k, f in enumerate(frames) if k != 3]
    # A damaged start word before the first good one is not counted
    stream = model.links.fronthaul_words(frames)
    stream[256 - 1] ^= np.uint64(1)
    parsed, errors = model.links.parse_fronthaul_words(stream)
    assert errors == 0
    assert parsed == frames[1:]


def test_a_damaged_start_word_counts_once_over_idle_looking_data(model):
    # The dropped frame holds idle runs, so its data leaves the drop state and fails the
    # start check again, which must not count
    frames = [pattern_frame(model, k) for k in range(8)]
    stream = model.links.fronthaul_words(frames)
    start = 256 + (3125 * 2) // 4
    stream[start - 1] ^= np.uint64(1 << 20)
    parsed, errors = model.links.parse_fronthaul_words(stream)
    assert errors == 1
    assert parsed == frames[:2] + frames[3:]


def test_start_word_length_field(model):
    for count in (1, 16, 778, 1024):
        word = model.links.start_word(count)
        assert word == reference_start_word(count)
        assert word not in (0, 0xFFFFFF)
        assert model.links.start_length(word) == count
    for bit in range(24):
        assert model.links.start_length(model.links.start_word(778) ^ (1 << bit)) is None
    with pytest.raises(ValueError):
        model.links.start_word(1025)


def test_a_capped_frame_and_its_start_word_fit_the_window(model):
    cap = model.params.SEGMENT_CAP_BITS
    assert cap == 2288
    frame = model.framing.build_frame(0, 0, 0, [bytes(cap // 8)] * 8, [cap] * 8)
    assert len(ref.frame_words(frame)) == 778
    assert 2 + 1 + 778 == model.params.FH_WORDS_PER_WINDOW
    # Back to back at the slowest link, frames at the cap keep two idle words between them
    stream = model.links.fronthaul_words([frame] * 6)
    parsed, errors = model.links.parse_fronthaul_words(stream)
    assert errors == 0 and parsed == [frame] * 6
