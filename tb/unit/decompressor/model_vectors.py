#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

WORD_BITS = 72
SLOT_WORDS = 32
BF_NUMBER_OFFSET = 8 + 14 + 2            # preamble, MAC header, sequence number


def lines(path):
    if not path.is_file():
        raise SystemExit(f"missing model vector file {path}")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", type=Path, required=True, help="output directory of model/make_vectors.py")
    parser.add_argument("--case", type=Path, required=True)
    parser.add_argument("--engine", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args(argv)

    case = json.loads(args.case.read_text())
    refused = set(case.get("dl_lost", [])) | set(case.get("dl_corrupt", []))

    # Committed windows follow the received frames
    committed = set()
    for index, fields in enumerate(lines(args.vectors / "ul_frames.txt")):
        frame = [int(v, 16) for v in fields[1:]]
        if index not in refused:
            committed.add(frame[BF_NUMBER_OFFSET] << 8 | frame[BF_NUMBER_OFFSET + 1])

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "windows.txt", "w") as f:
        for fields in lines(args.vectors / "ul_segments.txt"):
            bf_number, engine, length = int(fields[0], 16), int(fields[1], 16), int(fields[2], 16)
            if engine != args.engine:
                continue
            bits = "".join(f"{int(v, 16):08b}" for v in fields[4:])[:length]
            bits += "0" * (SLOT_WORDS * WORD_BITS - len(bits))
            f.write(f"{bf_number} {int(bf_number in committed)} {length}\n")
            for w in range(SLOT_WORDS):
                f.write(f"{int(bits[w * WORD_BITS:(w + 1) * WORD_BITS], 2):018x}\n")

    schedule, expected = [], []
    for fields in lines(args.vectors / "dl_engine_out.txt"):
        bf_number, cycle = int(fields[0], 16), int(fields[1], 16)
        mute = int(fields[4], 16) >> args.engine & 1
        sample = int(fields[5 + args.engine], 16) & 0x7FFF
        if cycle == 0:
            schedule.append(f"{bf_number} {int(fields[2], 16)} {int(fields[3], 16)}")
        expected.append(f"{bf_number} {cycle} {sample:04x} {mute}")
    missing = int(lines(args.vectors / "dl_counters.txt")[0][4], 16)

    (args.out / "schedule.txt").write_text("\n".join(schedule) + "\n")
    with open(args.out / "expected.txt", "w") as f:
        f.write(f"{len(schedule)} {schedule[0].split()[0]} {missing}\n")
        f.write("\n".join(expected) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
