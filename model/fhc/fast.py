import numpy as np

from fhc import params as p
from fhc.engine import COEF_MAX, COEF_MIN, COMMAND, HEADER_BITS, SAMPLE_MAX, SAMPLE_MIN

STEP_TABLE = np.array(p.STEP_TABLE, dtype=np.int64)
ITEMS_PER_BF = 1 + p.CORE_CYCLES_PER_BF          # header, then one item per engine cycle
SAMPLE_MASK = (1 << p.SAMPLE_BITS) - 1
ESCAPE_LENGTH = p.RICE_ESCAPE_ONES + p.RICE_ESCAPE_BITS
ESCAPE_PREFIX = ((1 << p.RICE_ESCAPE_ONES) - 1) << p.RICE_ESCAPE_BITS
RICE_SUM_LIMIT = 16 * ((1 << p.RICE_ESCAPE_BITS) - 1)
# Coefficients restart every symbol and move by MU per coded sample, so they can only
# saturate when this bound is not met. The clamp is then skipped for speed.
COEF_CLAMP_NEEDED = max(abs(v) for v in p.W_INIT) + p.MU * p.SAMPLES_PER_BF * max(p.SYMBOL_BF) > COEF_MAX
BIT_LENGTH = np.array([v.bit_length() for v in range((RICE_SUM_LIMIT >> p.RICE_K_SHIFT) + 1)], dtype=np.int64)


def clamp(values, low, high):
    np.maximum(values, low, out=values)
    np.minimum(values, high, out=values)
    return values


def rice_codes(u, k):
    """Code values and lengths for arrays of u and k."""
    m = u >> k
    escape = m >= p.RICE_ESCAPE_ONES
    ones = np.minimum(m, p.RICE_ESCAPE_ONES)
    value = (((np.int64(1) << ones) - 1) << (k + 1)) | (u & ((np.int64(1) << k) - 1))
    value = np.where(escape, ESCAPE_PREFIX | u, value)
    length = np.where(escape, ESCAPE_LENGTH, m + 1 + k)
    return value, length


def header_items(kind, steps, offsets):
    """Header value and length of every engine for one BF kind."""
    if kind == "normal":
        return steps.astype(np.int64), HEADER_BITS["normal"]
    command = 1 << 3 | COMMAND[kind]
    if kind == "discard":
        return np.full(len(steps), command, dtype=np.int64), HEADER_BITS["discard"]
    value = (np.int64(command) << 5) | steps
    for a in range(p.AXC_PER_ENGINE):
        value = (value << 3) | (offsets[:, a] & 7)
    return value, HEADER_BITS[kind]


class LockstepEngines:
    """Every engine and component at once. One vector step is one sample time of a BF."""

    def __init__(self, num_engines=p.NUM_ENGINES):
        shape = (num_engines, p.COMPONENTS)
        self.num_engines = num_engines
        self.w = np.broadcast_to(np.array(p.W_INIT, dtype=np.int64), shape + (p.TAPS,)).copy()
        self.h = np.zeros(shape + (p.TAPS,), dtype=np.int64)
        self.rice_sum = np.full(shape, p.RICE_SUM_INIT, dtype=np.int64)
        self.offsets = np.zeros((num_engines, p.AXC_PER_ENGINE), dtype=np.int64)
        self.length = np.zeros(num_engines, dtype=np.int64)
        self.capped = np.zeros(num_engines, dtype=bool)
        self.trace = None                  # list to collect (prediction, q, k, code length) per BF

    def begin_window(self):
        self.length[:] = 0
        self.capped[:] = False

    def restart(self, offsets):
        self.w[:] = np.array(p.W_INIT, dtype=np.int64)
        self.h[:] = 0
        self.rice_sum[:] = p.RICE_SUM_INIT
        self.offsets[:] = offsets

    def predict(self):
        acc = np.vecdot(self.w, self.h)
        return clamp((acc + (1 << (p.COEF_FRAC - 1))) >> p.COEF_FRAC, SAMPLE_MIN, SAMPLE_MAX)

    def advance(self, q, u, y):
        self.w += (p.MU * np.sign(q))[..., np.newaxis] * np.sign(self.h)
        if COEF_CLAMP_NEEDED:
            clamp(self.w, COEF_MIN, COEF_MAX)
        self.rice_sum += u - (self.rice_sum >> p.RICE_SUM_SHIFT)
        self.h[..., 1:] = self.h[..., :-1]
        self.h[..., 0] = y

    def step_sizes(self, steps):
        index = steps[:, np.newaxis] + np.repeat(self.offsets, 2, axis=1)
        return STEP_TABLE[np.clip(index, 0, len(STEP_TABLE) - 1)]

    def run_bf(self, kind, steps, x, offsets):
        """Code one BF. x is (engine, sample, component). Returns recon, bits, raw bits,
        muted engines, item values and item lengths (header first, then cycle order)."""
        e_count = self.num_engines
        values = np.zeros((e_count, ITEMS_PER_BF), dtype=np.int64)
        lengths = np.zeros((e_count, ITEMS_PER_BF), dtype=np.int64)
        recon = np.zeros((e_count, p.SAMPLES_PER_BF, p.COMPONENTS), dtype=np.int64)
        start = self.length.copy()

        # Header
        header, header_length = header_items(kind, steps, offsets)
        sent = ~self.capped & (self.length + header_length <= p.SEGMENT_CAP_BITS)
        self.capped |= ~sent
        values[:, 0] = np.where(sent, header, 0)
        lengths[:, 0] = np.where(sent, header_length, 0)
        self.length += lengths[:, 0]

        silent = np.zeros(e_count, dtype=bool)
        if kind == "discard":
            silent = sent
            if silent.all():
                if self.trace is not None:
                    self.trace.append(tuple(np.zeros_like(recon) for _ in range(4)))
                return recon, self.length - start, np.zeros(e_count, dtype=np.int64), silent, values, lengths
            saved = (self.w.copy(), self.h.copy(), self.rice_sum.copy())

        # Raw samples
        first_coded = 0
        raw_bits = np.zeros(e_count, dtype=np.int64)
        if kind in ("symbol", "slot"):
            assert sent.all()
            self.restart(offsets)
            raw = x[:, :p.RAW_SAMPLES, :]
            recon[:, :p.RAW_SAMPLES, :] = raw
            for n in range(p.RAW_SAMPLES):
                self.h[..., 1:] = self.h[..., :-1]
                self.h[..., 0] = raw[:, n]
            count = p.RAW_SAMPLES * p.COMPONENTS
            values[:, 1:1 + count] = raw.reshape(e_count, count) & SAMPLE_MASK
            lengths[:, 1:1 + count] = p.SAMPLE_BITS
            raw_bits[:] = count * p.SAMPLE_BITS
            self.length += raw_bits
            first_coded = p.RAW_SAMPLES

        # Coded samples
        d = self.step_sizes(steps)
        half = d >> 1
        any_blocked = bool((self.capped | silent).any())
        codes_u = np.zeros((e_count, p.SAMPLES_PER_BF, p.COMPONENTS), dtype=np.int64)
        codes_k = np.zeros_like(codes_u)
        codes_length = np.zeros_like(codes_u)
        predictions = np.zeros_like(codes_u)
        quantized = np.zeros_like(codes_u)
        for n in range(first_coded, p.SAMPLES_PER_BF):
            prediction = self.predict()
            r = x[:, n] - prediction
            magnitude = (np.abs(r) + half) // d
            negative = (r < 0) & (magnitude > 0)
            q = np.where(negative, -magnitude, magnitude)
            u = 2 * magnitude - negative
            k = BIT_LENGTH[self.rice_sum >> p.RICE_K_SHIFT]
            m = u >> k
            code_length = np.where(m < p.RICE_ESCAPE_ONES, m + 1 + k, ESCAPE_LENGTH)
            total = self.length + code_length.sum(axis=1)

            # Most sample times fit whole. Otherwise the cumulative length in cycle order
            # decides which codes still fit, and everything after the first miss is capped.
            if any_blocked or total.max() > p.SEGMENT_CAP_BITS:
                blocked = (self.capped | silent)[:, np.newaxis]
                fits = (self.length[:, np.newaxis] + np.cumsum(code_length, axis=1) <= p.SEGMENT_CAP_BITS) & ~blocked
                self.capped |= ~blocked[:, 0] & ~fits[:, -1]
                any_blocked = bool((self.capped | silent).any())
                q = np.where(fits, q, 0)
                u = np.where(fits, u, 0)
                code_length = np.where(fits, code_length, 0)
                total = self.length + code_length.sum(axis=1)
            self.length = total

            y = clamp(prediction + q * d, SAMPLE_MIN, SAMPLE_MAX)
            self.advance(q, u, y)
            recon[:, n] = y
            predictions[:, n] = prediction
            quantized[:, n] = q
            codes_u[:, n] = u
            codes_k[:, n] = k
            codes_length[:, n] = code_length

        coded = slice(1 + first_coded * p.COMPONENTS, ITEMS_PER_BF)
        code_values, _ = rice_codes(codes_u[:, first_coded:], codes_k[:, first_coded:])
        values[:, coded] = np.where(codes_length[:, first_coded:] > 0, code_values, 0).reshape(e_count, -1)
        lengths[:, coded] = codes_length[:, first_coded:].reshape(e_count, -1)

        if silent.any():
            self.w[silent], self.h[silent], self.rice_sum[silent] = (a[silent] for a in saved)
            recon[silent] = 0
        if self.trace is not None:
            trace = (predictions, quantized, codes_k, codes_length)
            for array in trace:
                array[silent] = 0
            self.trace.append(trace)
        return recon, self.length - start, raw_bits, silent, values, lengths


def pack_segments(values, lengths):
    """Pack rows of items MSB first into byte-padded segments. Returns (bytes list, bit lengths)."""
    rows, items = values.shape
    bit_lengths = lengths.sum(axis=1)
    pad = -bit_lengths % 8
    values = np.concatenate([values, np.zeros((rows, 1), dtype=np.int64)], axis=1).ravel()
    lengths = np.concatenate([lengths, pad[:, np.newaxis]], axis=1).ravel()

    total = int(lengths.sum())
    starts = np.cumsum(lengths) - lengths
    owner = np.repeat(np.arange(len(lengths)), lengths)
    position = np.arange(total) - starts[owner]
    bits = ((values[owner] >> (lengths[owner] - 1 - position)) & 1).astype(np.uint8)
    packed = np.packbits(bits).tobytes()

    ends = np.cumsum((bit_lengths + pad) // 8)
    begins = ends - (bit_lengths + pad) // 8
    return [packed[b:e] for b, e in zip(begins, ends)], bit_lengths
