import json
import subprocess
import sys

import numpy as np
import pytest

import reference as ref
from conftest import MODEL_DIR, reference_downlink

CASE = {"num_bf": 40, "first_bfn": 536, "ratio": 2, "ratio_changes": [[4, 4]],
        "source": {"kind": "ramp", "slope": 37}, "dl_lost": [9], "dl_corrupt": [11]}


@pytest.fixture(scope="module")
def vectors(tmp_path_factory):
    folder = tmp_path_factory.mktemp("vectors")
    (folder / "case.json").write_text(json.dumps(CASE))
    subprocess.run([sys.executable, str(MODEL_DIR / "make_vectors.py"), "--case", str(folder / "case.json"),
                    "--out", str(folder / "out")], check=True, capture_output=True)
    return folder / "out"


def lines(folder, name):
    return [line.split() for line in (folder / name).read_text().splitlines()]


def ramp():
    # The ramp source of the case, written out from its definition
    n = np.arange(CASE["num_bf"] * 8)[np.newaxis, :] * 37 + 977 * np.arange(64)[:, np.newaxis]
    i_part = (n + 16384) % 32768 - 16384
    return np.stack([i_part, -1 - i_part], axis=-1)


def test_config_line(vectors):
    fields = lines(vectors, "config.txt")[0]
    assert fields[0] == "0"
    assert [int(v, 16) for v in fields[9:]] == [32, 384, 40, 20]


def test_radio_rx_words_carry_the_source(vectors):
    words = [int(line[0], 16) for line in lines(vectors, "radio_rx_words.txt")]
    iq = ramp()
    for k in range(CASE["num_bf"]):
        start = 256 + (3125 * k) // 8
        bfn = CASE["first_bfn"] + k
        assert ref.parse_marker(words[start]) == (bfn, int(ref.symbol_start(bfn)), 0, 0)
        values = ref.payload_values(words[start + 1:start + 351])
        assert values == [[tuple(int(v) for v in iq[axc, 8 * k + n]) for n in range(8)] for axc in range(64)]


def test_frames_file_parses_and_ratio_follows_the_register(vectors):
    frames = [bytes(int(v, 16) for v in line[1:]) for line in lines(vectors, "ul_frames.txt")]
    assert [int(line[0], 16) for line in lines(vectors, "ul_frames.txt")] == [len(f) for f in frames]
    parsed = [ref.parse_frame(f) for f in frames]
    assert [p["sequence"] for p in parsed] == list(range(20))
    # 536 to 549 precede the symbol start at 550, where the ratio register (4 from BF 540) is sampled
    assert [p["ratio"] for p in parsed] == [2] * 7 + [4] * 13
    assert all(p["lengths"] == [8] * 8 for p in parsed[:7])


def test_fh_rx_words_apply_the_loss_and_the_corruption(vectors):
    sent = [int(line[0], 16) for line in lines(vectors, "fh_words.txt")]
    received = [int(line[0], 16) for line in lines(vectors, "fh_rx_words.txt")]
    frames = [bytes(int(v, 16) for v in line[1:]) for line in lines(vectors, "ul_frames.txt")]
    for k, frame in enumerate(frames):
        start = 256 + (3125 * k) // 4
        words = ref.frame_words(frame)
        assert sent[start:start + len(words)] == words
        if k == 9:
            assert received[start:start + len(words)] == [ref.idle_word(i, 6) for i in range(start, start + len(words))]
        elif k == 11:
            last = len(frame) - 1
            changed = [i for i in range(len(words)) if received[start + i] != words[i]]
            assert changed == [last // 3]
            assert received[start + last // 3] ^ words[last // 3] == 0xFF << (8 * (2 - last % 3))
        else:
            assert received[start:start + len(words)] == words


def test_radio_tx_bfs_decode_from_the_received_frames(vectors):
    frames = [bytes(int(v, 16) for v in line[1:]) for line in lines(vectors, "ul_frames.txt")]
    windows = {}
    for k, frame in enumerate(frames):
        if k not in (9, 11):
            parsed = ref.parse_frame(frame)
            windows[parsed["bfn"]] = parsed
    samples, muted = reference_downlink(windows, CASE["first_bfn"], CASE["num_bf"])
    words = [int(line[0], 16) for line in lines(vectors, "radio_tx_bfs.txt")]
    assert len(words) == 351 * CASE["num_bf"]
    for k in range(CASE["num_bf"]):
        bfn = CASE["first_bfn"] + k
        marker = ref.parse_marker(words[351 * k])
        assert marker == (bfn, int(ref.symbol_start(bfn)), 0, int(muted[k].any()))
        values = ref.payload_values(words[351 * k + 1:351 * k + 351])
        assert values == [[tuple(int(v) for v in samples[axc, 8 * k + n]) for n in range(8)] for axc in range(64)]
    # Window 9 is lost and window 11 fails its FCS: both mute to the next symbol start
    assert muted[18:].any(axis=1).all() and not muted[14:18].any()
    counters = [int(v, 16) for v in lines(vectors, "dl_counters.txt")[0]]
    assert counters == [18, 1, 0, 2, 2, 0]
