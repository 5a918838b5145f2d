# tsavorite-fhc

Fronthaul compression subsystem of a 64-antenna radio-unit chip, prototyped on an
LFE5U-85F-8 (CABGA756) at a tenth of silicon speed. Eight compressor engines compress
uplink IQ from the radio links into Ethernet frames on the fronthaul link, and eight
decompressor engines turn downlink frames back into basic frames for the radio board.
Each engine serves eight antenna-carriers with a six-tap sign-LMS predictor, a
near-lossless quantizer steered by a rate controller toward ratio 2 or 4, and
Golomb-Rice coding.

The chip RTL (`rtl/`, SystemVerilog, no FPGA primitive) is written as it will tape out.
The FPGA top (`rtl/fpga/`) adds PLLs, edge clocks, DDR gearing, input delays and LVDS
pins. A Python bit-exact model (`model/fhc/`) defines correct output, and the RTL is
compared with it bit for bit.

## Test command

```
bash .ci/run          # installs what it needs, then: make test
make test             # every CI check side by side, logs in build/ci/
```

`make test` runs `tools/run_checks.py`: package freshness, Verilator lint, the chip
primitive check, the pin-plan check, the model tests, a reduced EVM run, the unit
testbenches (compressor, decompressor, core, link, ECP5 models, FPGA top smoke), the
top-level testbench (short case and the directed design-review cases), synthesis of the
whole design with `nextpnr-ecp5 --pack-only`, and the planted-fault table. Checks listed
in `tests/known_misses.txt` still run, are reported as known misses and do not fail CI;
each is in the known issues below.

Outside CI:

| Target | What it does |
| --- | --- |
| `make evm` | full-size EVM run, 64 AxC for one 10 ms radio frame at ratio 2 and 4 |
| `make model` | Murphi models of the link bridge and the deframer (Rumur) |
| `make full` | synthesis, gated-clock step, place and route on the committed seed, timing, bitstream |
| `make equiv` | equivalence proof of the gated-clock step on one compressor |
| `make top-slot`, `make top-directed` | full-slot and directed top-level cases |

## Documents

| File | Content |
| --- | --- |
| `doc/specification.rst` | formats, arithmetic, rate control, timing, clocks, resets, buffers |
| `doc/interface.rst` | chip top ports, register map, outcomes where requests meet |
| `doc/design_review.rst` | review findings with their tests and status |
| `doc/model.rst` | model structure, vector formats, tuning record |
| `doc/formal.rst` | the two Murphi models, what they leave out, what they found |
| `doc/pin_plan.rst` | pin and bank plan, PLL settings |
| `runs/` | run records |

## Status

STATUS_PLACEHOLDER

## Known issues

KNOWN_ISSUES_PLACEHOLDER
