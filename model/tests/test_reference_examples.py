import pytest

import reference as ref

# CHECK VALUES
# Published check values of each CRC over the ASCII string "123456789".

CHECK_INPUT = b"123456789"


def test_crc8_check_value():
    assert ref.crc8(int.from_bytes(CHECK_INPUT, "big"), 72) == 0xF4


def test_crc16_ccitt_false_check_value():
    assert ref.crc16_ccitt_false(CHECK_INPUT) == 0x29B1


def test_crc32_check_value():
    assert ref.crc32_ethernet(CHECK_INPUT) == 0xCBF43926


# QUANTIZER
# q = sign(r) * floor((|r| + floor(d/2)) / d), worked by hand

QUANTIZER_EXAMPLES = [
    (0, 1, 0), (7, 3, 2), (-7, 3, -2), (5, 2, 3), (-5, 2, -3), (4, 8, 1), (3, 8, 0),
    (-4, 8, -1), (-3, 8, 0), (-12, 5, -2), (-13, 5, -3), (1279, 2560, 0), (1280, 2560, 1),
    (32767, 1, 32767), (-32767, 1, -32767), (32767, 2560, 13), (-32767, 2560, -13),
]


@pytest.mark.parametrize("r, d, q", QUANTIZER_EXAMPLES)
def test_quantizer_examples(r, d, q):
    assert ref.quantize(r, d) == q


# GOLOMB-RICE

RICE_EXAMPLES = [
    (0, 0, "0"),
    (1, 0, "10"),
    (5, 2, "1001"),
    (11, 0, "111111111110"),
    (12, 0, "111111111111" "0000000000001100"),
    (23, 1, "11111111111" "0" "1"),
    (24, 1, "111111111111" "0000000000011000"),
    (65535, 15, "1" "0" "111111111111111"),
    (65533, 0, "111111111111" "1111111111111101"),
]


@pytest.mark.parametrize("u, k, code", RICE_EXAMPLES)
def test_rice_examples(u, k, code):
    assert ref.rice_code(u, k) == code
    assert len(code) <= 28


@pytest.mark.parametrize("q, u", [(0, 0), (1, 2), (-1, 1), (2, 4), (-2, 3), (-32767, 65533), (32767, 65534)])
def test_residual_mapping(q, u):
    assert ref.zigzag(q) == u
    assert ref.unzigzag(u) == q


@pytest.mark.parametrize("total, k", [(4096, 8), (0, 0), (31, 0), (32, 1), (63, 1), (64, 2),
                                      (16 * 65534, 15)])
def test_rice_parameter(total, k):
    assert ref.rice_k(total) == k


@pytest.mark.parametrize("total, u, after", [(4096, 0, 3840), (100, 7, 101), (15, 3, 18),
                                             (16 * 65534, 65534, 16 * 65534)])
def test_rice_sum_update(total, u, after):
    assert ref.rice_update(total, u) == after


# PREDICTOR

def test_prediction_rounds_half_up_and_floors_negative():
    comp = ref.Component()
    comp.h = [100, 0, 0, 0, 0, 0]
    assert comp.predict() == 205        # (3,357,900 + 8,192) >> 14
    comp.h = [-100, 0, 0, 0, 0, 0]
    assert comp.predict() == -205       # floor(-3,349,708 / 16,384)


def test_coefficient_update_saturates():
    comp = ref.Component()
    comp.w = [131068, -131068, 5, 5, 5, 5]
    comp.h = [1, 1, -1, 0, 1, -1]
    comp.update(3, 6, 7)
    assert comp.w == [131071, -131060, -3, 5, 13, -3]
    assert comp.h == [7, 1, 1, -1, 0, 1]


# RATE CONTROL
# Ratio 2 from a symbol start at BF 0, with hand-chosen emitted counts, worked for the
# nominal step of the specification (6) and the one the model uses (14).

RATE_COUNTS = [305, 1500, 100, 0, 0, 5000, 5000, 960]
RATE_STEPS = {6: [17, 17, 12, 16, 9, 2, 0, 31, 31, 31],
              14: [25, 25, 20, 24, 17, 10, 2, 31, 31, 31]}


@pytest.mark.parametrize("nominal", sorted(RATE_STEPS))
def test_rate_controller_hand_sequence(nominal, monkeypatch):
    monkeypatch.setitem(ref.STEP_NOMINAL, 2, nominal)
    controller = ref.RateController()
    steps = []
    for bfn in range(len(RATE_STEPS[nominal])):
        steps.append(controller.step(bfn, 2))
        if bfn < len(RATE_COUNTS):
            controller.emitted(bfn, RATE_COUNTS[bfn])
    assert steps == RATE_STEPS[nominal]


# LINK WORDS

def test_marker_round_trip_and_crc_rejects_one_bit():
    word = ref.marker_word(276, 1, 0)
    assert word >> 32 == 0xB4D
    assert ref.parse_marker(word) == (276, 1, 0, 0)
    for bit in range(44):
        assert ref.parse_marker(word ^ (1 << bit)) is None


def test_payload_layout():
    values = [[(0, 0)] * 8 for _ in range(64)]
    values[0][0] = (1, -1)
    values[63][7] = (-16384, 16383)
    words = ref.payload_words(values)
    assert words[0] & 0x3FFFFFFF == (0x7FFF << 15) | 1
    assert words[349] >> 4 == 0
    assert words[349] & 0xF == 0x7           # top of Q = 0x3FFF of AxC 63 sample 7
    assert ref.payload_values(words) == values
