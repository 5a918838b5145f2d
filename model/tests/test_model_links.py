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


def test_fronthaul_words_follow_the_link_rules(model, iq):
    frames = model.uplink.compress(iq, FIRST_BFN, 2).frames
    words = [int(w) for w in model.links.fronthaul_words(frames)]
    starts = [256 + (3125 * k) // 4 for k in range(len(frames))]
    in_frame = set()
    previous_end = None
    for start, frame in zip(starts, frames):
        expected = ref.frame_words(frame)
        assert words[start:start + len(expected)] == expected
        assert (expected[-1] & ((1 << (8 * (-len(frame) % 3))) - 1)) == 0
        if previous_end is not None:
            assert start - previous_end >= 2
        previous_end = start + len(expected)
        in_frame.update(range(start, previous_end))
    for i, word in enumerate(words):
        if i not in in_frame:
            assert word == ref.idle_word(i, 6), f"word {i}"


def test_fronthaul_words_parse_back_with_a_lost_frame(model, iq):
    frames = model.uplink.compress(iq, FIRST_BFN, 2).frames
    stream = model.links.fronthaul_words([None if k == 2 else f for k, f in enumerate(frames)])
    parsed, errors = model.links.parse_fronthaul_words(stream)
    assert errors == 0
    assert parsed == [f for k, f in enumerate(frames) if k != 2]
