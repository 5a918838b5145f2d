import pytest

import reference as ref
from fhc import bits, engine, links, params
from test_reference_examples import (CHECK_INPUT, QUANTIZER_EXAMPLES, RATE_COUNTS, RATE_STEPS,
                                     RICE_EXAMPLES)


# CHECKSUMS

def test_model_crc_check_values():
    assert bits.crc8(int.from_bytes(CHECK_INPUT, "big"), 72) == 0xF4
    assert bits.crc16_ccitt_false(CHECK_INPUT) == 0x29B1
    assert bits.crc32(CHECK_INPUT) == 0xCBF43926


# ENGINE ARITHMETIC

@pytest.mark.parametrize("r, d, q", QUANTIZER_EXAMPLES)
def test_model_quantizer(r, d, q):
    assert engine.quantize(r, d) == q


def test_model_quantizer_every_step_against_formula():
    # floor division of |r| + floor(d/2), checked without the model's sign handling
    for d in params.STEP_TABLE:
        assert bin(d).count("1") <= 2
        for r in list(range(-3 * d, 3 * d + 1)) + [32767, -32767]:
            magnitude = (abs(r) + d // 2) // d
            assert engine.quantize(r, d) == (magnitude if r >= 0 else -magnitude)


@pytest.mark.parametrize("u, k, code", RICE_EXAMPLES)
def test_model_rice_code(u, k, code):
    value, length = engine.rice_code(u, k)
    assert length == len(code)
    assert format(value, "0%db" % length) == code


@pytest.mark.parametrize("total, k", [(4096, 8), (0, 0), (31, 0), (32, 1), (64, 2), (16 * 65534, 15)])
def test_model_rice_parameter(total, k):
    assert engine.rice_parameter(total) == k


def test_model_rice_sum_and_coefficient_update():
    component = engine.Component()
    assert component.w == [33579, -48423, 50923, -39761, 22000, -7193]
    component.w = [131068, -131068, 5, 5, 5, 5]
    component.h = [1, 1, -1, 0, 1, -1]
    component.rice_sum = 100
    component.update(3, 7, 9)
    assert component.w == [131071, -131060, -3, 5, 13, -3]
    assert component.rice_sum == 101
    assert component.h == [9, 1, 1, -1, 0, 1]


def test_model_prediction_rounding():
    component = engine.Component()
    component.h = [100, 0, 0, 0, 0, 0]
    assert component.predict() == 205
    component.h = [-100, 0, 0, 0, 0, 0]
    assert component.predict() == -205
    component.w = [131071] * 6
    component.h = [32767] * 6
    assert component.predict() == 16383


# RATE CONTROL

def test_model_rate_controller_hand_sequence():
    nominal = ref.STEP_NOMINAL[2]
    assert nominal in RATE_STEPS, f"no hand-worked sequence for nominal step {nominal}"
    controller = engine.RateController(2)
    steps = []
    for bfn in range(len(RATE_STEPS[nominal])):
        steps.append(controller.begin_bf(bfn == 0, 2, bfn == 0))
        if bfn < len(RATE_COUNTS):
            controller.end_bf(RATE_COUNTS[bfn])
    assert steps == RATE_STEPS[nominal]


def bucket_limits(nominal):
    return -128 * nominal, 128 * (31 - nominal) + 127


def expected_step(bucket, nominal):
    low, high = bucket_limits(nominal)
    return nominal + (min(max(bucket, low), high) >> 7)


def test_model_rate_controller_ratio_change_restarts_bucket():
    nominal = ref.STEP_NOMINAL[4]
    controller = engine.RateController(2)
    controller.begin_bf(True, 2, True)
    controller.end_bf(3000)
    controller.begin_bf(False, 2, False)
    controller.end_bf(3000)
    # Ratio 4 sampled at a symbol start: D restarts from the raw charge, U counts as 480
    assert controller.begin_bf(True, 4, False) == expected_step(1440, nominal)
    bucket = min(1440, bucket_limits(nominal)[1])
    controller.end_bf(0)
    assert controller.begin_bf(False, 4, False) == expected_step(bucket, nominal)
    controller.end_bf(0)
    # Ratio register changed mid-symbol is ignored until the next symbol start
    assert controller.begin_bf(False, 2, False) == expected_step(bucket - 480, nominal)


def test_model_rate_controller_clamps():
    nominal = ref.STEP_NOMINAL[4]
    controller = engine.RateController(4)
    controller.begin_bf(True, 4, True)
    for _ in range(40):
        controller.end_bf(0)
        step = controller.begin_bf(False, 4, False)
    assert controller.bucket == -128 * nominal and step == 0
    for _ in range(40):
        controller.end_bf(4000)
        step = controller.begin_bf(False, 4, False)
    assert controller.bucket == 128 * (31 - nominal) + 127 and step == 31


# CONSTANTS
# Values the specification states, typed in from its text

def test_params_match_the_specification():
    assert params.SEGMENT_CAP_BITS == 2288
    assert params.TARGET_BITS == {2: 960, 4: 480}
    assert params.RAW_CHARGE == 1440
    assert params.STEP_TABLE == ref.STEP_TABLE
    assert params.SYMBOL_BF == (276, 274, 274, 274, 274, 274, 274)
    assert (params.RICE_ESCAPE_ONES, params.RICE_ESCAPE_BITS, params.RICE_K_SHIFT, params.RICE_SUM_SHIFT) == (12, 16, 5, 4)
    assert params.RC_GAIN_SHIFT == 7
    assert (params.LAUNCH_OFFSET_DEFAULT, params.PLAYOUT_OFFSET_DEFAULT) == (32, 384)


def test_rice_start_and_nominal_steps_match_the_specification():
    assert params.RICE_SUM_INIT == ref.RICE_INIT == 128
    assert params.RC_STEP_NOMINAL == ref.STEP_NOMINAL == {2: 14, 4: 26}


# LINK WORDS

def test_model_marker_word_fields():
    word = links.marker_word(550, True, False, True)
    assert word >> 32 == 0xB4D
    assert (word >> 16) & 0xFFFF == 550
    assert (word >> 13) & 7 == 0b101
    assert (word >> 8) & 0x1F == 0
    assert word & 0xFF == bits.crc8(word >> 8, 36)
