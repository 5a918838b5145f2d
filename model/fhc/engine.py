from fhc import params as p
from fhc.bits import BitWriter

SAMPLE_MIN = -(1 << (p.SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (p.SAMPLE_BITS - 1)) - 1
COEF_MIN = -(1 << (p.COEF_BITS - 1))
COEF_MAX = (1 << (p.COEF_BITS - 1)) - 1
HEADER_BITS = {"normal": 6, "symbol": 33, "slot": 33, "discard": 4}
COMMAND = {"symbol": p.CMD_SYMBOL, "slot": p.CMD_SLOT, "discard": p.CMD_DISCARD}


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sign(value):
    return (value > 0) - (value < 0)


# GOLOMB-RICE

def rice_parameter(rice_sum):
    return (rice_sum >> p.RICE_K_SHIFT).bit_length()


def rice_map(q):
    return 2 * q if q >= 0 else -2 * q - 1


def rice_unmap(u):
    return u >> 1 if u % 2 == 0 else -((u + 1) >> 1)


def rice_code(u, k):
    """(value, length) of the code for u with parameter k."""
    m = u >> k
    if m < p.RICE_ESCAPE_ONES:
        return (((1 << m) - 1) << (k + 1)) | (u & ((1 << k) - 1)), m + 1 + k
    ones = (1 << p.RICE_ESCAPE_ONES) - 1
    return (ones << p.RICE_ESCAPE_BITS) | u, p.RICE_ESCAPE_ONES + p.RICE_ESCAPE_BITS


def quantize(r, d):
    return sign(r) * ((abs(r) + d // 2) // d)


def step_size(step_index, offset):
    return p.STEP_TABLE[clamp(step_index + offset, 0, len(p.STEP_TABLE) - 1)]


# COMPONENT STATE

class Component:
    def __init__(self):
        self.restart()

    def restart(self):
        self.w = list(p.W_INIT)
        self.h = [0] * p.TAPS
        self.rice_sum = p.RICE_SUM_INIT

    def predict(self):
        acc = sum(wj * hj for wj, hj in zip(self.w, self.h))
        return clamp((acc + (1 << (p.COEF_FRAC - 1))) >> p.COEF_FRAC, SAMPLE_MIN, SAMPLE_MAX)

    def shift_in(self, y):
        self.h = [y] + self.h[:-1]

    def update(self, q, u, y):
        sq = sign(q)
        self.w = [clamp(wj + p.MU * sq * sign(hj), COEF_MIN, COEF_MAX) for wj, hj in zip(self.w, self.h)]
        self.rice_sum = self.rice_sum + u - (self.rice_sum >> p.RICE_SUM_SHIFT)
        self.shift_in(y)


def bf_kind(symbol_start, slot_start, discard):
    if discard:
        return "discard"
    if slot_start:
        return "slot"
    return "symbol" if symbol_start else "normal"


class CompressorEngine:
    """One compressor engine, one item at a time, in the order of the bitstream."""

    def __init__(self):
        self.components = [Component() for _ in range(p.COMPONENTS)]
        self.offsets = [0] * p.AXC_PER_ENGINE
        self.segment = BitWriter()
        self.capped = False

    def begin_window(self):
        self.segment = BitWriter()
        self.capped = False

    def _append(self, value, width):
        if self.capped:
            return False
        if self.segment.length + width > p.SEGMENT_CAP_BITS:
            self.capped = True
            return False
        self.segment.append(value, width)
        return True

    def header(self, kind, step_index, offsets):
        if kind == "normal":
            return 0 << 5 | step_index, 6
        value = (1 << 3 | COMMAND[kind])
        if kind == "discard":
            return value, 4
        value = value << 5 | step_index
        for offset in offsets:
            value = value << 3 | (offset & 7)
        return value, 33

    def run_bf(self, kind, step_index, samples, offsets):
        """Code one BF of 128 engine-cycle samples. Returns (recon, used bits, raw bits, muted)."""
        start = self.segment.length
        value, width = self.header(kind, step_index, offsets)
        header_sent = self._append(value, width)

        # A sent discard header mutes the BF at the decoder, and an unsent one leaves a
        # capped BF, which the decoder takes as a normal BF with zero residuals.
        if kind == "discard" and header_sent:
            return [0] * p.CORE_CYCLES_PER_BF, self.segment.length - start, 0, True

        raw_bits = 0
        if kind in ("symbol", "slot"):
            assert header_sent
            for component in self.components:
                component.restart()
            self.offsets = list(offsets)

        recon = []
        for t, x in enumerate(samples):
            n, c = divmod(t, p.COMPONENTS)
            component = self.components[c]

            # Raw samples
            if kind in ("symbol", "slot") and n < p.RAW_SAMPLES:
                sent = self._append(x & ((1 << p.SAMPLE_BITS) - 1), p.SAMPLE_BITS)
                assert sent
                raw_bits += p.SAMPLE_BITS
                component.shift_in(x)
                recon.append(x)
                continue

            # Coded sample
            prediction = component.predict()
            d = step_size(step_index, self.offsets[c // 2])
            q = 0
            if not self.capped:
                q = quantize(x - prediction, d)
                k = rice_parameter(component.rice_sum)
                if not self._append(*rice_code(rice_map(q), k)):
                    q = 0
            y = clamp(prediction + q * d, SAMPLE_MIN, SAMPLE_MAX)
            component.update(q, rice_map(q), y)
            recon.append(y)

        used = self.segment.length - start - raw_bits
        return recon, used, raw_bits, False


# RATE CONTROL

class RateController:
    def __init__(self, ratio):
        self.restart(ratio)

    def restart(self, ratio):
        self.ratio = ratio
        self.target = p.TARGET_BITS[ratio]
        self.nominal = p.RC_STEP_NOMINAL[ratio]
        self.bucket = 0
        self.used = [self.target, self.target]       # U[b-2], U[b-1]

    def limits(self):
        low = -(1 << p.RC_GAIN_SHIFT) * self.nominal
        high = (1 << p.RC_GAIN_SHIFT) * (len(p.STEP_TABLE) - 1 - self.nominal) + (1 << p.RC_GAIN_SHIFT) - 1
        return low, high

    def begin_bf(self, symbol_start, ratio_register, restart):
        if symbol_start and (restart or ratio_register != self.ratio):
            self.restart(ratio_register)
        charge = p.RAW_CHARGE if symbol_start else 0
        self.bucket = clamp(self.bucket + self.used[0] - self.target + charge, *self.limits())
        return self.nominal + (self.bucket >> p.RC_GAIN_SHIFT)

    def end_bf(self, used):
        self.used = [self.used[1], used]
