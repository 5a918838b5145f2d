import json
import subprocess
import sys

import numpy as np
import pytest

from conftest import MODEL_DIR

import trace_expect as te

# A slot start, so the first window carries raw samples, and a symbol start at BF 276
RAMP = {"num_bf": 24, "first_bfn": 19200, "ratio": 2, "source": {"kind": "ramp", "slope": 37}}
# Full-scale noise caps every engine in the first windows
NOISE = {"num_bf": 8, "first_bfn": 1920, "ratio": 4, "source": {"kind": "noise", "seed": 5}}


def make_vectors(folder, case, *extra):
    (folder / "case.json").write_text(json.dumps(case))
    subprocess.run([sys.executable, str(MODEL_DIR / "make_vectors.py"), "--case", str(folder / "case.json"),
                    "--out", str(folder / "out"), *extra], check=True, capture_output=True)
    return folder / "out"


@pytest.fixture(scope="module")
def ramp(tmp_path_factory):
    return te.Vectors(make_vectors(tmp_path_factory.mktemp("ramp"), RAMP))


@pytest.fixture(scope="module")
def noise(tmp_path_factory):
    return te.Vectors(make_vectors(tmp_path_factory.mktemp("noise"), NOISE))


def lines(folder, name):
    return [[int(v, 16) for v in line.split()] for line in (folder / name).read_text().splitlines()]


def segment_bits(vectors, bf_number, engine):
    length, data = vectors.segments[(bf_number, engine)]
    return format(int.from_bytes(data, "big"), f"0{8 * len(data)}b")[:length]


def write_capture(path, words, **fields):
    header = {"probe": 0, "group": 0, "source": 1, "trigger_index": 0, "post": 0, "status": 3,
              "trigger_address": 0, "ring_words": len(words), "write_address": len(words), "overflow": 0,
              "sequence_base": 0}
    header.update(fields)
    text = " ".join(f"{key}={value}" for key, value in header.items())
    path.write_text(text + "\n" + "".join(f"{int(w) & 0xFFFFFFFF:08x}\n" for w in words))
    return te.Capture(path)


# PROBES 0 AND 2

def test_probe0_words_follow_the_engine_input_file(ramp, tmp_path):
    folder = make_vectors(tmp_path, RAMP)
    rows = lines(folder, "ul_engine_in.txt")
    for group in (0, 7):
        words = te.uplink_input_words(ramp, group)
        for index in (0, 1, 127, 128, 2000):
            row = rows[index]
            first = row[1] == 0
            expected = (first << 31) | ((first and row[2]) << 30) | (row[6 + group] << 15) | row[6 + (group + 1) % 8]
            assert words[index] == expected


def test_probe2_words_follow_the_engine_output_file(ramp, tmp_path):
    folder = make_vectors(tmp_path, RAMP)
    rows = lines(folder, "dl_engine_out.txt")
    words = te.downlink_output_words(ramp, 4)
    for index in (0, 5, 128, 3000):
        row = rows[index]
        first = row[1] == 0
        assert words[index] == (first << 31) | ((first and row[2]) << 30) | (row[5 + 4] << 15) | row[5 + 5]


# PROBE 1

@pytest.mark.parametrize("engine", range(8))
def test_ring_words_rebuild_every_segment(ramp, noise, engine):
    for vectors in (ramp, noise):
        writes = te.ring_writes(vectors, engine)
        cycles = [cycle for cycle, _, _ in writes]
        assert cycles == sorted(set(cycles))
        for b in range(0, vectors.num_bf, 2):
            window = [(cycle, first, word) for cycle, first, word in writes
                      if b * 128 + te.RING_WRITE_DELAY < cycle <= (b + 2) * 128 + te.RING_WRITE_DELAY]
            bits = segment_bits(vectors, int(vectors.bfn[b]), engine)
            assert len(window) == len(bits) // 72 + 1
            assert [first for _, first, _ in window] == [True] + [False] * (len(window) - 1)
            joined = "".join(format(word, "072b") for _, _, word in window)
            assert joined == bits + "0" * (len(joined) - len(bits))


def test_capped_windows_still_add_up(noise):
    capped = [s for s, (length, _) in noise.segments.items() if length > 2288 - 28]
    assert capped
    for engine in range(8):
        te.ring_writes(noise, engine)


def test_probe1_parts_carry_the_ring_words_in_order(ramp):
    arm, last = 300, 2900
    words, dropped, _ = te.segment_words(ramp, 2, arm, last)
    assert dropped == 0 and len(words) == last - arm
    writes = [(cycle, first, word) for cycle, first, word in te.ring_writes(ramp, 2) if arm < cycle <= last - 40]
    parts = [(i + arm + 1, int(w)) for i, w in enumerate(words) if w]
    assert [w >> 29 & 3 for _, w in parts][:3 * len(writes)] == [0, 1, 2] * len(writes)
    for n, (cycle, first, word) in enumerate(writes):
        traced = parts[3 * n:3 * n + 3]
        assert traced[0][0] > cycle
        assert [w & 0xFFFFFF for _, w in traced] == [word >> 48, word >> 24 & 0xFFFFFF, word & 0xFFFFFF]
        assert all(w >> 31 == 1 and (w >> 28 & 1) == first and (w >> 24 & 15) == 0 for _, w in traced)


def test_probe1_queue_drops_the_ninth_word(ramp, monkeypatch):
    monkeypatch.setattr(te, "ring_writes", lambda vectors, engine: [(c, c == 10, c) for c in range(10, 40)])
    words, dropped, largest = te.segment_words(ramp, 0, 9, 80)
    # The queue is full from cycle 21, and from then on each three cycles take one ring
    # word and drop two, up to cycle 39
    assert dropped == 13 and largest == 8
    assert sum(1 for w in words if w) == 3 * (30 - dropped)


# PROBE 3

@pytest.mark.parametrize("position", range(4))
def test_rx_entries_hold_the_lane_in_counter_groups(ramp, position):
    frame = ramp.frames[3]
    words = te.frame_words(frame)
    for lane in (0, 5):
        entries = te.rx_entry_words(frame, lane, position)
        counts = [e >> 27 & 7 for e in entries]
        assert counts[0] == 4 - position and set(counts[1:-1]) == {4} and sum(counts) == len(words)
        assert [e >> 30 & 1 for e in entries] == [1] + [0] * (len(entries) - 1)
        nibbles = []
        for entry, count in zip(entries, counts):
            assert entry >> 31 == 1 and entry >> 16 & 0x7FF == 0
            values = [entry >> (12 - 4 * w) & 15 for w in range(4)]
            assert values[count:] == [0] * (4 - count)
            nibbles += values[:count]
        assert nibbles == [w >> (4 * lane) & 15 for w in words]


def test_frames_with_the_chip_sequence_match_the_model(tmp_path):
    (tmp_path / "base").mkdir()
    (tmp_path / "shifted").mkdir()
    base = te.Vectors(make_vectors(tmp_path / "base", RAMP))
    shifted = te.Vectors(make_vectors(tmp_path / "shifted", RAMP, "--first-sequence", "517"))
    assert [te.with_sequence(f, 517 + k) for k, f in enumerate(base.frames)] == shifted.frames


# CHECKS

def probe0_capture(vectors, path, pre=200, post=300, trigger_index=10, **fields):
    words, _, _ = te.expected_uplink_capture(vectors, 0, 3, 1, trigger_index, pre, post)
    return words, dict(probe=0, group=3, source=1, trigger_index=trigger_index, post=post, trigger_address=pre,
                       **fields)


def test_check_passes_an_exact_probe0_capture_and_fails_a_flipped_bit(ramp, tmp_path):
    words, fields = probe0_capture(ramp, tmp_path)
    errors, _ = te.check_capture(ramp, write_capture(tmp_path / "good.txt", words, **fields))
    assert errors == []
    bad = words.copy()
    bad[123] ^= 1 << 17
    errors, _ = te.check_capture(ramp, write_capture(tmp_path / "bad.txt", bad, **fields))
    assert any("word 123" in e for e in errors)


def test_check_fails_a_shifted_or_short_capture(ramp, tmp_path):
    words, fields = probe0_capture(ramp, tmp_path)
    shifted = dict(fields, trigger_address=fields["trigger_address"] + 1, post=fields["post"] - 1)
    assert te.check_capture(ramp, write_capture(tmp_path / "shift.txt", words, **shifted))[0]
    assert te.check_capture(ramp, write_capture(tmp_path / "short.txt", words[:-1], **fields))[0]
    assert te.check_capture(ramp, write_capture(tmp_path / "status.txt", words, **dict(fields, status=2)))[0]


def test_symbol_trigger_must_be_the_first_after_the_arm(ramp, monkeypatch):
    with pytest.raises(ValueError, match="does not fire"):
        te.expected_uplink_capture(ramp, 0, 0, 2, 10, 100, 100)
    with pytest.raises(ValueError, match="before the case"):
        te.expected_uplink_capture(ramp, 1, 0, 3, 0, 50, 10)
    symbols = ramp.symbol_start.copy()
    symbols[[5, 9]] = True
    monkeypatch.setattr(ramp, "symbol_start", symbols)
    with pytest.raises(ValueError, match="fire first at BF index 5"):
        te.expected_uplink_capture(ramp, 0, 0, 2, 9, 9 * 128 - 5 * 128, 10)
    te.expected_uplink_capture(ramp, 0, 0, 2, 9, 9 * 128 - 5 * 128 - 1, 10)


def test_check_aligns_probe2_by_content(ramp, tmp_path):
    stream = te.downlink_output_words(ramp, 6)
    words = stream[5 * 128 + 77:5 * 128 + 77 + 700]
    fields = dict(probe=2, group=6, trigger_address=100, post=599)
    errors, note = te.check_capture(ramp, write_capture(tmp_path / "good.txt", words, **fields))
    assert errors == [] and f"downlink BF {int(ramp.bfn[6])}" in note
    bad = words.copy()
    bad[400] ^= 1
    assert te.check_capture(ramp, write_capture(tmp_path / "bad.txt", bad, **fields))[0]
    silent = np.where(words >> 31, 1 << 31, 0)
    assert te.check_capture(ramp, write_capture(tmp_path / "silent.txt", silent, **fields))[0]


def test_check_follows_probe3_frames_from_mid_frame(ramp, tmp_path):
    lane = 1
    entries = te.rx_entry_words(ramp.frames[4], lane, 2)[-30:]
    for k, position in zip(range(5, 8), (3, 0, 1)):
        entries += te.rx_entry_words(ramp.frames[k], lane, position)
    entries = entries[:-50]
    words = []
    for i, entry in enumerate(entries):
        words += [entry] + [0] * (i % 3)
    fields = dict(probe=3, group=lane, source=0, trigger_address=0, post=len(words) - 1)
    errors, note = te.check_capture(ramp, write_capture(tmp_path / "good.txt", words, **fields))
    assert errors == [] and "case frames 5 to 7" in note
    for index in (3, 200, len(words) - 1):
        bad = list(words)
        bad[index] ^= 1 << 4 if bad[index] else 1
        assert te.check_capture(ramp, write_capture(tmp_path / "bad.txt", bad, **fields))[0], index
    gone = [i for i, w in enumerate(words) if w][100]
    missing = words[:gone] + words[gone + 1:]
    assert te.check_capture(ramp, write_capture(tmp_path / "missing.txt", missing,
                                                **dict(fields, post=len(missing) - 1)))[0]


def test_check_uses_the_chip_sequence_for_probe3(ramp, tmp_path):
    entries = []
    for k in (2, 3):
        entries += te.rx_entry_words(te.with_sequence(ramp.frames[k], 40 + k), 0, 1)
    fields = dict(probe=3, group=0, source=0, trigger_address=0, post=len(entries) - 1)
    assert te.check_capture(ramp, write_capture(tmp_path / "right.txt", entries, **dict(fields, sequence_base=40)))[0] == []
    assert te.check_capture(ramp, write_capture(tmp_path / "wrong.txt", entries, **dict(fields, sequence_base=41)))[0]
