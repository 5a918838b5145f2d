#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import plan  # noqa: E402
from ecp5_db import DEFAULT_DATABASE, DatabaseError, Device, clock_capable  # noqa: E402

LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')
IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)\s*;')
FREQUENCY = re.compile(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;')

ATTRIBUTE_VALUES = {
    "IO_TYPE": set(plan.IO_TYPE_VCCIO),
    "DIFFRESISTOR": {"OFF", "100"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "DRIVE": {"4", "8", "12", "16"},
}


def parse(text):
    """Return (locates, iobufs, frequencies, errors) of an LPF text."""
    locates, iobufs, frequencies, errors = {}, {}, {}, []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = LOCATE.fullmatch(line)
        if match:
            port, site = match.groups()
            if port in locates:
                errors.append(f"line {number}: second LOCATE for {port}")
            locates[port] = (site, number)
            continue
        match = IOBUF.fullmatch(line)
        if match:
            port = match.group(1)
            if port in iobufs:
                errors.append(f"line {number}: second IOBUF for {port}")
            attributes = dict(item.split("=") for item in match.group(2).split())
            iobufs[port] = (attributes, number)
            continue
        match = FREQUENCY.fullmatch(line)
        if match:
            port = match.group(1)
            if port in frequencies:
                errors.append(f"line {number}: second FREQUENCY for {port}")
            frequencies[port] = (float(match.group(2)), number)
            continue
        errors.append(f"line {number}: cannot parse: {line}")
    return locates, iobufs, frequencies, errors


def check(text, device):
    locates, iobufs, frequencies, errors = parse(text)
    planned = plan.ports()

    # PORT LIST
    for port in sorted(set(locates) | set(iobufs) | set(frequencies)):
        if port not in planned:
            errors.append(f"{port}: not a port of the plan")
    for name in planned:
        if name not in locates:
            errors.append(f"{name}: no LOCATE")
        if name not in iobufs:
            errors.append(f"{name}: no IOBUF")
        elif "IO_TYPE" not in iobufs[name][0]:
            errors.append(f"{name}: no IO_TYPE")

    # ATTRIBUTES
    for name, (attributes, number) in iobufs.items():
        for key, value in attributes.items():
            if key not in ATTRIBUTE_VALUES:
                errors.append(f"line {number}: {name}: unknown attribute {key}")
            elif value not in ATTRIBUTE_VALUES[key]:
                errors.append(f"line {number}: {name}: {key}={value} not allowed")
        if name in planned and attributes.get("IO_TYPE") not in (None, planned[name].io_type):
            errors.append(f"line {number}: {name}: IO_TYPE={attributes['IO_TYPE']}, plan says {planned[name].io_type}")

    # PINS, PAIRS AND BANKS
    owner = {}
    output_pairs = 0
    for name, (site, number) in locates.items():
        if site not in device.pins:
            errors.append(f"line {number}: {name}: pin {site} not bonded in {device.package}")
            continue
        pin = device.pins[site]
        io_type = iobufs.get(name, ({}, 0))[0].get("IO_TYPE")
        occupied = [pin]
        if io_type == "LVDS":
            partner = device.partner(pin)
            if pin.pio not in "AC" or partner is None:
                errors.append(f"{name}: {site} is not the true side of a differential pair")
            else:
                occupied.append(partner)
        for used in occupied:
            if used.name in owner:
                errors.append(f"{name}: pin {used.name} already used by {owner[used.name]}")
            else:
                owner[used.name] = name

        port = planned.get(name)
        if port is None:
            continue
        if pin.bank != port.bank:
            errors.append(f"{name}: pin {site} is in bank {pin.bank}, plan says bank {port.bank}")
        vccio = plan.BANK_VCCIO.get(pin.bank)
        if vccio is None:
            errors.append(f"{name}: bank {pin.bank} has no VCCIO in the plan")
        elif io_type in plan.IO_TYPE_VCCIO and plan.IO_TYPE_VCCIO[io_type] != vccio:
            errors.append(f"{name}: {io_type} in bank {pin.bank} at {vccio} V")
        if io_type == "LVDS":
            if port.direction == "out":
                output_pairs += 1
                if not device.lvds_output(pin):
                    errors.append(f"{name}: {site} has no true LVDS output")
            elif not device.lvds_input(pin):
                errors.append(f"{name}: {site} has no LVDS input")
            if not device.x2_gearing(pin):
                errors.append(f"{name}: {site} has no X2 gearing")

    if output_pairs > plan.LVDS_OUTPUT_LIMIT:
        errors.append(f"{output_pairs} LVDS output pairs, limit {plan.LVDS_OUTPUT_LIMIT}")

    # CLOCK INPUTS
    for name, port in planned.items():
        if port.clock_mhz and name not in frequencies:
            errors.append(f"{name}: clock input without FREQUENCY")
    for name, (mhz, number) in frequencies.items():
        port = planned.get(name)
        if port is None:
            continue
        if port.direction != "in" or not port.clock_mhz:
            errors.append(f"line {number}: {name}: FREQUENCY on a port that is not a clock input")
            continue
        if abs(mhz - port.clock_mhz) > 1e-6:
            errors.append(f"line {number}: {name}: {mhz:g} MHz, plan says {port.clock_mhz:g} MHz")
        if name in locates and locates[name][0] in device.pins:
            pin = device.pins[locates[name][0]]
            if not clock_capable(pin):
                errors.append(f"{name}: {pin.name} is not a PCLK, GR_PCLK or PLL input pin")
            elif port.pin_function and pin.function != port.pin_function:
                errors.append(f"{name}: {pin.name} is {pin.function}, plan says {port.pin_function}")

    summary = (f"{len(locates)} ports on {len(owner)} pins of {len(device.pins)}, "
               f"{output_pairs} LVDS output pairs of {plan.LVDS_OUTPUT_LIMIT}, "
               f"{len(frequencies)} clock inputs")
    return errors, summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the LPF against the pin plan and the Trellis database.")
    parser.add_argument("lpf", nargs="?", default=str(Path(__file__).resolve().parents[2] / "constraints" / "fhc_top.lpf"))
    parser.add_argument("--database", default=str(DEFAULT_DATABASE))
    args = parser.parse_args(argv)

    try:
        text = Path(args.lpf).read_text()
        device = Device(plan.DEVICE, plan.PACKAGE, args.database)
    except (OSError, DatabaseError) as error:
        print(f"check_pins: {error}", file=sys.stderr)
        return 2

    errors, summary = check(text, device)
    for error in errors:
        print(f"check_pins: {error}", file=sys.stderr)
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors", file=sys.stderr)
        return 1
    print(f"check_pins: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
