#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

REPO_DIR = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO_DIR / "model"))
from fhc import params  # noqa: E402

# CONSTANTS
TAPS = params.TAPS
COMPONENTS = params.COMPONENTS
CYCLES = params.CORE_CYCLES_PER_BF
RAW_CYCLES = params.RAW_SAMPLES * COMPONENTS
CAP_BITS = params.SEGMENT_CAP_BITS
WORD_BITS = 72
SLOT_WORDS = 32
SYMBOL_OFFSETS = [sum(params.SYMBOL_BF[:i]) for i in range(len(params.SYMBOL_BF))]


def symbol_flags(bf_number):
    offset = bf_number % params.BF_PER_SLOT
    return offset in SYMBOL_OFFSETS, offset == 0


def sat(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


def bitlen(value):
    return value.bit_length()


def fixed(value, bits):
    return format(value & ((1 << bits) - 1), f"0{bits}b")


class State:
    def __init__(self):
        self.w = [[0] * TAPS for _ in range(COMPONENTS)]
        self.h = [[0] * TAPS for _ in range(COMPONENTS)]
        self.rice = [0] * COMPONENTS
        self.offsets = [0] * 8
        self.step = 0

    def restart(self, offsets):
        for c in range(COMPONENTS):
            self.w[c] = list(params.W_INIT)
            self.h[c] = [0] * TAPS
            self.rice[c] = params.RICE_SUM_INIT
        self.offsets = list(offsets)

    def predict(self, c):
        acc = sum(wj * hj for wj, hj in zip(self.w[c], self.h[c]))
        return sat((acc + (1 << 13)) >> 14, 15)

    def divisor(self, c):
        index = max(0, min(31, self.step + self.offsets[c // 2]))
        return params.STEP_TABLE[index]

    def rice_k(self, c):
        return bitlen(self.rice[c] >> params.RICE_K_SHIFT)

    def raw(self, c, x):
        self.h[c] = [x] + self.h[c][:-1]
        return x

    def coded(self, c, p, q, d):
        y = sat(p + q * d, 15)
        u = 2 * q if q >= 0 else -2 * q - 1
        for j in range(TAPS):
            self.w[c][j] = sat(self.w[c][j] + params.MU * sign(q) * sign(self.h[c][j]), 18)
        self.rice[c] = (self.rice[c] + u - (self.rice[c] >> params.RICE_SUM_SHIFT)) & 0xFFFFF
        self.h[c] = [y] + self.h[c][:-1]
        return y


def rice_code(u, k):
    m = u >> k
    if m < params.RICE_ESCAPE_ONES:
        return "1" * m + "0" + (fixed(u, k) if k else "")
    return "1" * params.RICE_ESCAPE_ONES + fixed(u, params.RICE_ESCAPE_BITS)


# ENCODER
def encode(bf_numbers, samples, plan, seed):
    """Encode consecutive BFs; plan[b] holds the BF kind, step and an optional lower cap per window."""
    rng = random.Random(seed)
    state = State()
    windows = {}
    recon = {}
    boundaries = {}
    for b in bf_numbers:
        spec = plan[b]
        if b % 2 == 0:
            bits = ""
            marks = [0]
            capped = False
            cap = spec.get("cap", CAP_BITS)

        def append(item):
            nonlocal bits, capped
            if capped or len(bits) + len(item) > cap:
                capped = True
                return False
            bits += item
            marks.append(len(bits))
            return True

        kind = spec["kind"]
        out = [0] * CYCLES
        if kind == "discard":
            append("1" + fixed(params.CMD_DISCARD, 3))
            recon[b] = None
        else:
            state.step = spec["step"]
            if kind in ("symbol", "slot"):
                offsets = [rng.randint(-4, 3) for _ in range(8)]
                command = params.CMD_SYMBOL if kind == "symbol" else params.CMD_SLOT
                header = "1" + fixed(command, 3) + fixed(state.step, 5)
                header += "".join(fixed(o, 3) for o in offsets)
                state.restart(offsets)
            elif kind == "reserved":
                header = "1" + fixed(0, 3) + fixed(state.step, 5)
            else:
                header = "0" + fixed(state.step, 5)
            append(header)
            for t in range(CYCLES):
                c, n = t % COMPONENTS, t // COMPONENTS
                x = samples[b][t]
                if kind in ("symbol", "slot") and t < RAW_CYCLES:
                    append(fixed(x, 15))
                    out[t] = state.raw(c, x)
                    continue
                p = state.predict(c)
                d = state.divisor(c)
                r = x - p
                q = sign(r) * ((abs(r) + d // 2) // d)
                u = 2 * q if q >= 0 else -2 * q - 1
                if not append(rice_code(u, state.rice_k(c))):
                    q = 0
                out[t] = state.coded(c, p, q, d)
            recon[b] = out
        if b % 2 == 1:
            windows[b - 1] = bits
            boundaries[b - 1] = marks
    return windows, recon, boundaries


# REFERENCE DECODER
def decode(bf_numbers, segments, commits):
    """Decode the played BFs; returns per BF a list of (sample, mute) and the missing-window count."""
    state = State()
    muted = True
    missing = 0
    output = {}
    bits, length, ptr, capped = "", 0, 0, False
    for b in bf_numbers:
        symbol_start, slot_start = symbol_flags(b)
        if b % 2 == 0:
            present = commits.get(b, False) is True
            if not present:
                missing += 1
                muted = True
            elif symbol_start:
                muted = False
            if present:
                bits, length = segments[b]
                ptr, capped = 0, length == 0
        out = []
        raw_bf = False
        for t in range(CYCLES):
            if muted:
                out.append((0, 1))
                continue
            c = t % COMPONENTS
            error = False
            if t == 0:
                if capped:
                    error = symbol_start
                elif bits[ptr] == "0":
                    error = symbol_start or ptr + 6 > length
                    if not error:
                        state.step = int(bits[ptr + 1:ptr + 6], 2)
                        ptr += 6
                else:
                    command = int(bits[ptr + 1:ptr + 4], 2) if ptr + 4 <= length else -1
                    expected = params.CMD_SLOT if slot_start else params.CMD_SYMBOL
                    if command == expected and symbol_start and ptr + 33 <= length:
                        state.step = int(bits[ptr + 4:ptr + 9], 2)
                        offsets = [int(bits[ptr + 9 + 3 * a:ptr + 12 + 3 * a], 2) for a in range(8)]
                        state.restart([o - 8 if o >= 4 else o for o in offsets])
                        ptr += 33
                        raw_bf = True
                    else:
                        error = True
                capped = capped or ptr == length
            if not error and raw_bf and t < RAW_CYCLES:
                if capped or ptr + 15 > length:
                    error = True
                else:
                    x = int(bits[ptr:ptr + 15], 2)
                    x = x - (1 << 15) if x >= (1 << 14) else x
                    ptr += 15
                    out.append((state.raw(c, x), 0))
                    capped = ptr == length
                    continue
            if not error:
                p = state.predict(c)
                d = state.divisor(c)
                if capped:
                    q = 0
                else:
                    k = state.rice_k(c)
                    run = 0
                    while run < params.RICE_ESCAPE_ONES and ptr + run < len(bits) and bits[ptr + run] == "1":
                        run += 1
                    if ptr + run >= length:
                        error = True
                    elif run == params.RICE_ESCAPE_ONES:
                        error = ptr + 28 > length
                        u = int(bits[ptr + 12:ptr + 28], 2) if not error else 0
                        ptr += 28
                    else:
                        error = ptr + run + 1 + k > length
                        u = (run << k) | (int(bits[ptr + run + 1:ptr + run + 1 + k], 2) if k and not error else 0)
                        ptr += run + 1 + k
                    if not error:
                        q = u >> 1 if u % 2 == 0 else -((u + 1) >> 1)
                        capped = ptr == length
                if not error:
                    out.append((state.coded(c, p, q, d), 0))
                    continue
            muted = True
            out.append((0, 1))
        output[b] = out
    return output, missing


# TEST SIGNAL
def make_samples(bf_numbers, seed, bursts):
    rng = random.Random(seed)
    samples = {}
    phase = [rng.random() * 6.283 for _ in range(COMPONENTS)]
    rate = [0.02 + 0.3 * rng.random() for _ in range(COMPONENTS)]
    import math
    for b in bf_numbers:
        amplitude = 9000 if b not in bursts else 16000
        noise = 40 if b not in bursts else 9000
        row = []
        for t in range(CYCLES):
            c, n = t % COMPONENTS, t // COMPONENTS
            k = b * 8 + n
            v = amplitude * math.sin(phase[c] + rate[c] * k) + rng.gauss(0, noise)
            row.append(sat(int(round(v)), 15))
        samples[b] = row
    return samples


def words_of(bits):
    padded = bits + "0" * (SLOT_WORDS * WORD_BITS - len(bits))
    return [int(padded[i * WORD_BITS:(i + 1) * WORD_BITS], 2) for i in range(SLOT_WORDS)]


# SCENARIO
def build(seed):
    """Slot 1 from the last BFs of slot 0 into slot 2, one event per symbol:
    caps and a gated clock, a lost window, a reserved command, discard BFs, an overrun, a stale
    commit, a reset, an overrun on the last code of a symbol, a late BF start and a wrong command."""
    rng = random.Random(seed)
    first = params.BF_PER_SLOT - 4
    starts = [params.BF_PER_SLOT + o for o in SYMBOL_OFFSETS]
    starts += [2 * params.BF_PER_SLOT + o for o in SYMBOL_OFFSETS[:3]]
    last = starts[9] + 20
    bf_numbers = list(range(first, last))
    bursts = set(range(starts[0] + 30, starts[0] + 34)) | set(range(starts[1], starts[1] + 2)) \
        | set(range(starts[4] + 100, starts[4] + 104))
    samples = make_samples(bf_numbers, seed, bursts)

    plan = {}
    for b in bf_numbers:
        symbol_start, slot_start = symbol_flags(b)
        kind = "slot" if slot_start else "symbol" if symbol_start else "normal"
        plan[b] = {"kind": kind, "step": rng.choice([rng.randint(0, 31), rng.randint(3, 12)])}
    # Lower caps in the encoder exercise the decoder's cap rule at every point
    plan[starts[0] + 10]["cap"] = 900           # mid BF0
    plan[starts[0] + 20]["cap"] = 1500          # mid BF1 or at its header
    plan[starts[0] + 40]["cap"] = 0             # nothing at all
    plan[starts[2] + 2]["cap"] = 6              # header only
    plan[starts[0] + 30]["step"] = 0            # bursts at a fine step reach the cap and escapes
    plan[starts[0] + 31]["step"] = 0
    plan[starts[0]]["step"] = 0
    # Reserved command in BF1 of a window in symbol 2
    plan[starts[2] + 241]["kind"] = "reserved"
    # Discard from a window in symbol 3 to its end
    for b in range(starts[3] + 250, starts[4]):
        plan[b]["kind"] = "discard"
    # Slot command at a symbol start
    plan[starts[9]]["kind"] = "slot"
    windows, recon, boundaries = encode(bf_numbers, samples, plan, seed + 1)

    segments = {b: (bits, len(bits)) for b, bits in windows.items()}
    commits = {b: b >= params.BF_PER_SLOT for b in windows}
    # Lost window in symbol 1
    commits[starts[1] + 230] = False
    # Overrun inside a code in symbol 4, and on the last code before symbol 8
    overrun = starts[4] + 240
    bits, length = segments[overrun]
    marks = boundaries[overrun]
    cut = next(m for prev, m in zip(marks, marks[1:]) if m > length // 2 and m - prev >= 3) - 1
    segments[overrun] = (bits, cut)
    last_code = starts[8] - 2
    bits, length = segments[last_code]
    if boundaries[last_code][-1] - boundaries[last_code][-2] < 2:
        raise SystemExit("last code of the window is a single bit")
    segments[last_code] = (bits, length - 1)
    # Committed under the BF number of the window four slots earlier, so it is stale
    commits[starts[5] + 260] = "stale"

    output, missing = decode(bf_numbers, segments, commits)

    # The decoder mirrors the encoder wherever nothing was lost
    lost = {starts[1] + 230, starts[2] + 240, starts[3] + 250, overrun, starts[5] + 260, last_code, starts[9]}
    checked = 0
    for b in bf_numbers:
        symbol = max(s for s in [first] + starts if s <= b)
        if recon[b] is None or any(w <= b and w >= symbol for w in lost) or b < params.BF_PER_SLOT:
            continue
        got = [v for v, m in output[b]]
        if got != recon[b] or any(m for v, m in output[b]):
            raise SystemExit(f"reference decoder differs from encoder at BF {b}")
        checked += 1
    if output[last_code + 1][-1] != (0, 1) or output[last_code + 1][-2][1] or output[starts[8]][0][1]:
        raise SystemExit("the last-code overrun is not where it was planted")

    # Testbench events that the reference decoder does not model
    events = {
        "gate.txt": f"{starts[0] + 150} {starts[1]}",
        "reset.txt": f"{starts[7] - 2}",
        "slip.txt": f"{starts[8] + 100} {starts[9]}",
    }
    return bf_numbers, segments, commits, output, missing, checked, events


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    bf_numbers, segments, commits, output, missing, checked, events = build(args.seed)
    args.outdir.mkdir(parents=True, exist_ok=True)

    with open(args.outdir / "windows.txt", "w") as f:
        for b in bf_numbers:
            if b % 2 or b not in segments:
                continue
            bits, length = segments[b]
            commit = 2 if commits[b] == "stale" else int(commits[b])
            f.write(f"{b} {commit} {length}\n")
            for word in words_of(bits):
                f.write(f"{word:018x}\n")
    with open(args.outdir / "schedule.txt", "w") as f:
        for b in bf_numbers:
            symbol_start, slot_start = symbol_flags(b)
            f.write(f"{b} {int(symbol_start)} {int(slot_start)}\n")
    with open(args.outdir / "expected.txt", "w") as f:
        f.write(f"{len(bf_numbers)} {bf_numbers[0]} {missing}\n")
        for b in bf_numbers:
            for t, (value, mute) in enumerate(output[b]):
                f.write(f"{b} {t} {value & 0x7FFF:04x} {mute}\n")
    for name, line in events.items():
        (args.outdir / name).write_text(line + "\n")
    muted = sum(m for b in bf_numbers for v, m in output[b])
    print(f"{len(bf_numbers)} BFs, {checked} checked against the encoder, "
          f"{muted} muted cycles, {missing} missing windows")


if __name__ == "__main__":
    main()
