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
| `make coverage` | line coverage of the chip RTL over every top-level case (`build/coverage/summary.txt`) |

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

Figures below come from the runs named with them. The CI figures are from `bash .ci/run`
on a clean clone of commit `916c769` with an empty HOME: 25 checks passed and 1 known
miss, in about 17 minutes while other runs shared the machine.

| Target | State | Evidence |
| --- | --- | --- |
| Added EVM at most 1.5 % (ratio 2) and 6 % (ratio 4), no smoothing overflow at full load | met: 0.177 % and 2.948 %, 0 overflows, 64 AxC for 10 ms | `runs/evm/evm_64axc_20slot_20261220_6957f5c88e00.md` |
| Achieved ratio | 2.000 and 3.986 on engine payload, 1.950 and 3.792 on the link with headers | same run |
| RTL bit-exact with the model | met in the unit testbenches (8 model cases, all engines) and at the chip top in `short` (552 BFs from a slot start, a 276-BF symbol at ratio 2 and a 274-BF symbol at ratio 4, non-zero AxC offsets) and 10 directed cases | CI run |
| Latency at most 9,830 cycles, constant within 128 | met in `short`: uplink 463.3 to 464.8, downlink 552.1 to 553.8 cycles at the pins | CI run |
| Lost frame damages only its symbol | met in `frame_loss` and the model tests | CI run |
| Lost clock mutes, alarms, recovers without reset | met for radio RX (`radio_clock_stop`) and in the link unit test for both RX links | CI run |
| Bridges never reorder or drop silently, count every overflow | met in the link unit tests and the bridge model | CI run, `runs/formal/model_check.md` |
| No FPGA primitive in the chip tree | met, check seen to fail on planted primitives | `tools/check_primitives.py`, `tests/flow` |
| Every port with pin and I/O standard, clock inputs on clock pins | met | `tools/pinplan/check_pins.py` |
| Each unit a third faster than its clock out of context | met for every unit, the radio TX link half after commit `54f19f7` (214.6 to 245.2 MHz on four seeds) | `runs/ooc/ooc_20261220_9b5d3e5.md` |
| Whole design placed and routed, every clock met | open: the committed design (`cf52bc2`) is placed on four seeds and its placement estimate meets core on every seed and every clock on seed 4, but routing had not finished when this landed. An earlier working-tree netlist routed fully, with core failing at 37.16 MHz, since fixed | `runs/pnr/pnr_20261220_cf52bc2.md`, `runs/pnr/pnr_20261220_trial_worktree.md` |
| Management MAC, register bus on the FPGA, trace capture with SDRAM controller | not built | |


## Known issues

Each item says why it is open.

1. **Logic size.** The packed design uses 78,120 of 83,640 TRELLIS_COMB cells (93 %),
   against the requirements' estimate of 52,400 LUTs. Every unit is above its estimate
   (`runs/ooc/ooc_20261220_9b5d3e5.md`): the engines by about 1.6 times and the framer and
   deframer by about 7 times. The register bus is tied off in the FPGA top, so logic that
   only the registers read may be trimmed, and the real figure is higher. This leaves
   no room for the later growth of the rate controller and the framer (under a tenth
   each).
2. **Full place and route not finished on a committed state.** At 93 % of the logic cells
   router2 stalls at 11,000 to 17,000 overused wires on the committed netlist, and
   router1, which routed the earlier working-tree netlist in 70 minutes, was still
   running when this landed. The placement estimate of seed 4 meets every clock, and the
   RX link halves are the weak clocks on the other seeds because, without the floorplan,
   nothing keeps them next to their pins. Hold is not analysed by nextpnr-ecp5.
3. **Management MAC, register access over RGMII and trace capture are not built.** Their
   pins are constrained and held at safe levels. The FPGA top ties the register bus off,
   so on the board the registers cannot be read yet. DR-9 (eth_tx reset alone) has no
   test for the same reason.
4. **`top-peer_drift` fails (DR-5).** A downlink slip to earlier timing starts the next BF
   191 cycles after the previous one, which overwrites it in the downlink sample buffer.
   The specification does not yet say what the radio TX shows across such a slip, and the
   deframer does not apply the 64-cycle write window with tag clearing yet.
5. **Gated-clock step proof on an engine is undecided.** The step is proved equivalent on
   a test block in CI, and a planted fault fails the proof. On one compressor, four
   methods gave no decision: k-induction with Yices (the induction step fails at depth
   6), ABC PDR with every flop compared (undecided after 2,900 s), ABC `dsec` (no result
   in 900 s) and `equiv_simple` with `equiv_induct` (no result in 1,800 s). The
   duplicated multipliers make each equality check hard.
6. **Icarus cannot compile the chip RTL.** The generated package uses unpacked array
   parameters and Icarus 13 supports neither unpacked nor packed array parameters, and
   `fhc_link_align.sv` has a construct Icarus rejects. Every chip simulation runs in
   Verilator, so the four-state run that shows no unknown control output after reset is
   not done.
7. **Deframer write port at the cap.** With every segment at the cap the deframer needs
   256 writes of 72 bits in each 256-cycle window. `step` and `cap_slow_link` pass with no
   overflow, but there is no margin. A second write stream would give it.
8. **Fronthaul RX idle-looking words.** An all-ones data word at counter position 0
    between zero words can form an idle-looking run longer than three words and lose
    words. The frame's FCS catches it, and the frame is counted.
9. **Link start-up.** The input delays are fixed at 33 taps and not trained, and the edge
    clocks and dividers are not synchronized at start-up, so lane word phase relies on
    the chip's deskew. Nothing was run on hardware.
10. **Edge floorplan left out.** `flow/floorplan.py` holds the radio bridges at the left
    edge and the fronthaul bridges at the right edge. At 93 % of the logic cells these
    regions leave nextpnr's strict legaliser without a legal site for some bridge cells:
    the static placer spun for over 50 minutes on four seeds, and the analytical placer
    gave up on a radio RX FIFO cell. Place and route runs without it (`FLOORPLAN` puts it
    back), so the bridges are placed where the placer puts them.
11. **Not yet run or built for a release:** the full slot (`make top-slot`), line coverage
    of the testbench, the netlist smoke test, hold timing (nextpnr-ecp5 reports no hold
    analysis), timing budgets of the external interfaces, a FIFO high-water register
    (DR-7 reads the overflow counters instead) and the RGMII receive budget of DR-4. The
    routed-delay check of the clock crossings (`flow/crossing_check.py`) has run only on
    the first, working-tree full build, where all nine crossings were within bound.
12. **Requirements arithmetic.** The requirements list 56 SDRAM pins. A 256-Mbit x32 SDR
    SDRAM has 12 address lines, which gives exactly 56 (12 + 2 + 32 + 4 + 6). The pin plan
    keeps 56 and records this in `doc/pin_plan.rst`.

