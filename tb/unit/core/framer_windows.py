"""Framer vectors for windows of given segment lengths, with random segment bytes."""
import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from fhc import params as p  # noqa: E402
from fhc.framing import build_frame, segment_bytes  # noqa: E402


def segment(rng, length):
    data = bytearray(rng.getrandbits(8) for _ in range(segment_bytes(length)))
    if length % 8:
        data[-1] &= (0xFF << (8 - length % 8)) & 0xFF
    return bytes(data)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args(argv)
    case = json.loads(args.case.read_text())
    rng = random.Random(case["seed"])

    # Directed windows, then random ones drawn from the listed lengths
    windows = [list(w) for w in case["windows"]]
    for _ in range(case.get("random_windows", 0)):
        windows.append([rng.choice(case["random_lengths"]) for _ in range(p.NUM_ENGINES)])

    segments, steps, frames = [], [], []
    for index, lengths in enumerate(windows):
        if len(lengths) != p.NUM_ENGINES or not all(0 <= n <= p.SEGMENT_CAP_BITS for n in lengths):
            sys.exit(f"window {index}: lengths {lengths}")
        bfn = case["first_bfn"] + p.BF_PER_WINDOW * index
        data = [segment(rng, n) for n in lengths]
        for engine, (n, d) in enumerate(zip(lengths, data)):
            segments.append(f"{bfn:04x} {engine:x} {n:03x} 0" + "".join(f" {v:02x}" for v in d))
        for b in range(p.BF_PER_WINDOW):
            steps.append(f"{bfn + b:04x} 0 0")
        frame = build_frame(index, bfn, 0, data, lengths)
        frames.append(f"{len(frame):04x} " + " ".join(f"{v:02x}" for v in frame))

    args.out.mkdir(parents=True, exist_ok=True)
    for name, lines in (("ul_segments.txt", segments), ("ul_steps.txt", steps), ("ul_frames.txt", frames)):
        (args.out / name).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
