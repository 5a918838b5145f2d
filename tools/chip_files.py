#!/usr/bin/env python3
"""Print the chip RTL source list in compile order (packages first, no FPGA tree)."""
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def chip_files(root=ROOT):
    rtl = root / "rtl"
    files = sorted(p for p in rtl.rglob("*.sv") if "fpga" not in p.relative_to(rtl).parts)
    # Packages go ahead of their users, because Icarus resolves imports in file order.
    package = rtl / "common" / "fhc_pkg.sv"
    packages = [package] + [p for p in files if p.name.endswith("_pkg.sv") and p != package]
    ordered = packages + [p for p in files if p not in packages]
    return [str(p) for p in ordered if p.exists()]


if __name__ == "__main__":
    root = pathlib.Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else ROOT
    print("\n".join(chip_files(root)))
