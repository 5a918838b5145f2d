# CONSTANTS
# Typed in from the specification and never imported from the model, so that a wrong value
# in params.py cannot cancel itself out.

BF_PER_SLOT = 1920
SYMBOL_STARTS = (0, 276, 550, 824, 1098, 1372, 1646)
SEGMENT_CAP = 2288
TARGET = {2: 960, 4: 480}
STEP_NOMINAL = {2: 14, 4: 26}
RAW_BITS = 1440
STEP_TABLE = (1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32, 40, 48, 64,
              80, 96, 128, 160, 192, 256, 320, 384, 512, 640, 768, 1024, 1280, 1536, 2048, 2560)
W_INIT = (33579, -48423, 50923, -39761, 22000, -7193)
RICE_INIT = 128
MAC_DST = bytes.fromhex("020000000002")
MAC_SRC = bytes.fromhex("020000000001")
ETHERTYPE = 0x88B5
RADIO_SYNC = 0xB4D


# CHECKSUMS

def crc8(value, nbits):
    """CRC-8, polynomial 0x07, initial 0, over the nbits of value, MSB first."""
    crc = 0
    for i in reversed(range(nbits)):
        bit = (value >> i) & 1
        top = (crc >> 7) & 1
        crc = (crc << 1) & 0xFF
        if top ^ bit:
            crc ^= 0x07
    return crc


def crc16_ccitt_false(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def crc32_ethernet(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


# TIME BASE

def symbol_start(bfn):
    return bfn % BF_PER_SLOT in SYMBOL_STARTS


def slot_start(bfn):
    return bfn % BF_PER_SLOT == 0


# ARITHMETIC

def bitlen(v):
    return v.bit_length()


def sign(v):
    return (v > 0) - (v < 0)


def clamp(v, low, high):
    return max(low, min(high, v))


def sat15(v):
    return clamp(v, -16384, 16383)


def sat18(v):
    return clamp(v, -131072, 131071)


def quantize(r, d):
    return sign(r) * ((abs(r) + d // 2) // d)


def zigzag(q):
    return 2 * q if q >= 0 else -2 * q - 1


def unzigzag(u):
    return u >> 1 if u % 2 == 0 else -((u + 1) >> 1)


def rice_k(total):
    return bitlen(total >> 5)


def rice_update(total, u):
    return total + u - (total >> 4)


def rice_code(u, k):
    """Code bits as a string of '0' and '1'."""
    m = u >> k
    if m < 12:
        low = format(u & ((1 << k) - 1), "0%db" % k) if k else ""
        return "1" * m + "0" + low
    return "1" * 12 + format(u, "016b")


def twos(value, nbits):
    return format(value & ((1 << nbits) - 1), "0%db" % nbits)


def from_twos(text):
    value = int(text, 2)
    return value - (1 << len(text)) if text[0] == "1" else value


# RATE CONTROL

class RateController:
    """Bucket D and the two-BF lag of emitted-bit counts, per engine."""

    def __init__(self):
        self.ratio = None
        self.bucket = 0
        self.counts = {}

    def step(self, bfn, ratio):
        if self.ratio is None or (symbol_start(bfn) and ratio != self.ratio):
            self.ratio = ratio
            self.bucket = 0
            self.counts = {bfn - 2: TARGET[ratio], bfn - 1: TARGET[ratio]}
        target = TARGET[self.ratio]
        nominal = STEP_NOMINAL[self.ratio]
        low, high = -128 * nominal, 128 * (31 - nominal) + 127
        charge = RAW_BITS if symbol_start(bfn) else 0
        used = self.counts.get(bfn - 2, target)
        self.bucket = clamp(self.bucket + used - target + charge, low, high)
        return nominal + (self.bucket >> 7)

    def emitted(self, bfn, bits):
        self.counts[bfn] = bits


# ENGINE STATE

class Component:
    def __init__(self):
        self.restart()

    def restart(self):
        self.w = list(W_INIT)
        self.h = [0] * 6
        self.total = RICE_INIT

    def predict(self):
        acc = sum(w * h for w, h in zip(self.w, self.h))
        return sat15((acc + (1 << 13)) >> 14)

    def shift_in(self, y):
        self.h = [y] + self.h[:5]

    def update(self, q, u, y):
        self.w = [sat18(w + 8 * sign(q) * sign(h)) for w, h in zip(self.w, self.h)]
        self.total = rice_update(self.total, u)
        self.shift_in(y)


def cycle_component(e, t):
    c = t % 16
    return c, t // 16, 8 * e + c // 2, c % 2


# COMPRESSOR

class Compressor:
    """One engine. encode_window returns the segment bit string and the reconstruction."""

    def __init__(self, engine):
        self.engine = engine
        self.components = [Component() for _ in range(16)]
        self.rate = RateController()
        self.offsets = [0] * 8
        self.overflows = 0
        self.steps = {}
        self.counts = {}
        self.started = False

    def encode_window(self, bfn0, samples, ratios, offsets, discards=(False, False)):
        """samples(bfn, axc, n, iq) gives the input sample. ratios and discards hold the ratio
        register and the discard input of both BFs. Returns (bits, recon, capped)."""
        bits = []
        length = 0
        capped = False
        recon = {}

        def put(item):
            nonlocal length, capped
            if capped:
                return False
            if length + len(item) > SEGMENT_CAP:
                capped = True
                self.overflows += 1
                return False
            bits.append(item)
            length += len(item)
            return True

        for half, bfn in enumerate((bfn0, bfn0 + 1)):
            start = symbol_start(bfn)
            if discards[half]:
                self.started = False
            restart = start and not discards[half] and not self.started
            if restart:
                self.started = True
                # The controller restarts when the engines start, as on a ratio change
                self.rate.ratio = None
            step = self.rate.step(bfn, ratios[half])
            self.steps[bfn] = step
            used = 0
            # A discard header that no longer fits leaves a capped normal BF, which is what
            # the decoder sees
            if not self.started:
                header = "1100"
            elif start:
                self.offsets = list(offsets[8 * self.engine: 8 * self.engine + 8])
                for comp in self.components:
                    comp.restart()
                header = "1" + ("110" if slot_start(bfn) else "111") + twos(step, 5)
                header += "".join(twos(o, 3) for o in self.offsets)
            else:
                header = "0" + twos(step, 5)
            if put(header):
                used += len(header)
                if not self.started:
                    self.rate.emitted(bfn, used)
                    self.counts[bfn] = used
                    for t in range(128):
                        c, n, axc, iq = cycle_component(self.engine, t)
                        recon[(bfn, axc, n, iq)] = 0
                    continue
            for t in range(128):
                c, n, axc, iq = cycle_component(self.engine, t)
                comp = self.components[c]
                x = samples(bfn, axc, n, iq)
                if self.started and start and n < 6:
                    put(twos(x, 15))
                    comp.shift_in(x)
                    recon[(bfn, axc, n, iq)] = x
                    continue
                p = comp.predict()
                d = STEP_TABLE[clamp(step + self.offsets[c // 2], 0, 31)]
                q = quantize(x - p, d)
                if capped or not put(rice_code(zigzag(q), rice_k(comp.total))):
                    q = 0
                else:
                    used += len(rice_code(zigzag(q), rice_k(comp.total)))
                y = sat15(p + q * d)
                comp.update(q, zigzag(q), y)
                recon[(bfn, axc, n, iq)] = y
            self.rate.emitted(bfn, used)
            self.counts[bfn] = used
        return "".join(bits), recon, capped


# DECOMPRESSOR

class Decompressor:
    def __init__(self, engine):
        self.engine = engine
        self.components = [Component() for _ in range(16)]
        self.offsets = [0] * 8
        self.muted = True

    def decode_window(self, bfn0, bits, length):
        """Returns {(bfn, axc, n, iq): value or None for muted} and per-BF mute flags.

        bits is None for a missing window.
        """
        out = {}
        mutes = {}
        pos = 0
        capped = bits is None

        def take(count):
            nonlocal pos
            if pos + count > length:
                raise ValueError("code past segment end")
            value = bits[pos:pos + count]
            pos += count
            return value

        for bfn in (bfn0, bfn0 + 1):
            start = symbol_start(bfn)
            if start:
                self.muted = False
                for comp in self.components:
                    comp.restart()
            if bits is None:
                self.muted = True
            step = 0
            raw = False
            if not self.muted and not capped:
                if pos >= length:
                    capped = True
                else:
                    try:
                        if take(1) == "0":
                            step = int(take(5), 2)
                        else:
                            command = take(3)
                            if command in ("111", "110"):
                                if not start or command != ("110" if slot_start(bfn) else "111"):
                                    raise ValueError("command does not match the BF number")
                                step = int(take(5), 2)
                                self.offsets = [from_twos(take(3)) for _ in range(8)]
                                raw = True
                            else:
                                self.muted = True
                    except ValueError:
                        self.muted = True
            elif not self.muted and capped and start:
                self.muted = True
            for t in range(128):
                c, n, axc, iq = cycle_component(self.engine, t)
                if self.muted:
                    out[(bfn, axc, n, iq)] = None
                    continue
                comp = self.components[c]
                if raw and n < 6:
                    x = from_twos(take(15))
                    comp.shift_in(x)
                    out[(bfn, axc, n, iq)] = x
                    continue
                p = comp.predict()
                d = STEP_TABLE[clamp(step + self.offsets[c // 2], 0, 31)]
                q = 0
                if not capped and pos >= length:
                    capped = True
                if not capped:
                    try:
                        k = rice_k(comp.total)
                        ones = 0
                        while ones < 12 and take(1) == "1":
                            ones += 1
                        if ones == 12:
                            u = int(take(16), 2)
                        else:
                            u = (ones << k) | (int(take(k), 2) if k else 0)
                        q = unzigzag(u)
                    except ValueError:
                        self.muted = True
                        out[(bfn, axc, n, iq)] = None
                        continue
                y = sat15(p + q * d)
                comp.update(q, zigzag(q), y)
                out[(bfn, axc, n, iq)] = y
            mutes[bfn] = self.muted
        return out, mutes


# FRAMES

class FrameError(Exception):
    pass


def parse_frame(frame):
    """Checks every field of one frame (preamble to FCS) and returns its contents."""
    frame = bytes(frame)
    if frame[:8] != bytes([0x55] * 7 + [0xD5]):
        raise FrameError("preamble or SFD")
    if len(frame) < 46:
        raise FrameError("frame shorter than its overhead")
    if frame[8:14] != MAC_DST or frame[14:20] != MAC_SRC:
        raise FrameError("MAC address")
    if int.from_bytes(frame[20:22], "big") != ETHERTYPE:
        raise FrameError("EtherType")
    meta = frame[22:42]
    if int.from_bytes(meta[18:20], "big") != crc16_ccitt_false(meta[:18]):
        raise FrameError("header CRC")
    if meta[4] != 2:
        raise FrameError("BF count")
    if meta[5] & 0xFE:
        raise FrameError("reserved ratio bits")
    packed = int.from_bytes(meta[6:18], "big")
    lengths = [(packed >> (84 - 12 * e)) & 0xFFF for e in range(8)]
    segments = []
    pos = 42
    for length in lengths:
        nbytes = (length + 7) // 8
        chunk = frame[pos:pos + nbytes]
        if len(chunk) != nbytes:
            raise FrameError("segment runs past the frame")
        text = "".join(format(b, "08b") for b in chunk)
        if text[length:].strip("0"):
            raise FrameError("padding bits not zero")
        segments.append(text[:length])
        pos += nbytes
    if len(frame) != pos + 4:
        raise FrameError("frame length does not match the segment lengths")
    if int.from_bytes(frame[pos:], "little") != crc32_ethernet(frame[8:pos]):
        raise FrameError("FCS")
    return {
        "sequence": int.from_bytes(meta[0:2], "big"),
        "bfn": int.from_bytes(meta[2:4], "big"),
        "ratio": 4 if meta[5] & 1 else 2,
        "lengths": lengths,
        "segments": segments,
    }


# LINK WORDS

def idle_word(counter, lanes):
    return (1 << (4 * lanes)) - 1 if counter % 4 == 0 else 0


def marker_word(bfn, symbol, slot, mute=False):
    upper = (RADIO_SYNC << 24) | (bfn << 8) | (symbol << 7) | (slot << 6) | (mute << 5)
    return (upper << 8) | crc8(upper, 36)


def parse_marker(word):
    """Returns (bfn, symbol, slot, mute) or None when sync or CRC fail."""
    if word >> 32 != RADIO_SYNC or crc8(word >> 8, 36) != word & 0xFF:
        return None
    return (word >> 16) & 0xFFFF, (word >> 15) & 1, (word >> 14) & 1, (word >> 13) & 1


def payload_words(values):
    """values[axc][n] = (i, q); returns the 350 payload words of one BF."""
    vector = 0
    for axc in range(64):
        for n in range(8):
            i, q = values[axc][n]
            sample = (i & 0x7FFF) | ((q & 0x7FFF) << 15)
            vector |= sample << (240 * axc + 30 * n)
    return [(vector >> (44 * w)) & ((1 << 44) - 1) for w in range(350)]


def payload_values(words):
    vector = 0
    for w, word in enumerate(words):
        vector |= word << (44 * w)
    values = []
    for axc in range(64):
        row = []
        for n in range(8):
            sample = (vector >> (240 * axc + 30 * n)) & ((1 << 30) - 1)
            i, q = sample & 0x7FFF, sample >> 15
            row.append((i - (1 << 15) if i >> 14 else i, q - (1 << 15) if q >> 14 else q))
        values.append(row)
    return values


def frame_words(frame):
    """Byte-striped fronthaul words of one frame, first byte in bits [23:16]."""
    frame = bytes(frame) + bytes(-len(frame) % 3)
    return [int.from_bytes(frame[i:i + 3], "big") for i in range(0, len(frame), 3)]
