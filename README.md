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
four-state reset run of the chip top in Icarus, the top-level testbench (short case at
chip and FPGA level, the directed design-review and fault cases, and the management port
cases `mgmt_mac` and `mgmt_resets` at FPGA level, each stopping on an SRAM read of the
address being written), synthesis of the whole design with `nextpnr-ecp5 --pack-only`,
and the planted-fault table. The directed case `trace_probes` captures probes 0 to 3 around a
symbol start, a BF number and an immediate trigger, reads each capture back over the
management port and compares every word with the model words of `model/trace_expect.py`.
The directed case `silent_mid_symbol` checks the uplink frame spacing against the start
delay that the specification derives for each frame from its segment lengths.
Checks listed in `tests/known_misses.txt` still run, are reported as known misses and do
not fail CI, and each is in the known issues below.

Outside CI:

| Target | What it does |
| --- | --- |
| `make evm` | full-size EVM run, 64 AxC for one 10 ms radio frame at ratio 2 and 4 |
| `make model` | Murphi models of the link bridge, the deframer and the management request queue (Rumur) |
| `make full` | synthesis, gated-clock step, place and route on the committed seed, timing, bitstream |
| `make equiv` | equivalence proof of the gated-clock step on one compressor |
| `make top-slot`, `make top-directed` | full-slot and directed top-level cases, `top-directed` at chip and FPGA level |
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
on a clean clone of commit `1a7a135` with an empty HOME: 33 checks passed and none
failed, in 9 minutes 2 seconds. The commits after it change documents only. The place
and route figures come from commit `9148ae5`, whose RTL is that of `1a7a135`, and from
the four seeds of `e1c312d` before the last RTL changes.

| Target | State | Evidence |
| --- | --- | --- |
| Added EVM at most 1.5 % (ratio 2) and 6 % (ratio 4), no smoothing overflow at full load | met: 0.177 % and 2.948 %, 0 overflows, 64 AxC for 10 ms | `runs/evm/evm_64axc_20slot_20261220_6957f5c88e00.md` |
| Achieved ratio | 2.000 and 3.986 on engine payload, 1.950 and 3.792 on the link with headers | same run |
| RTL bit-exact with the model | met in the unit testbenches (8 model cases, all engines), at the chip top in `short` (552 BFs, a 276-BF symbol at ratio 2 and a 274-BF symbol at ratio 4, non-zero AxC offsets) and 17 directed cases, and over a full slot of 1,920 BFs | CI run, `runs/top/top_slot_20261220_871dae0.md` |
| Latency at most 9,830 cycles, constant within 128 | met in `short`: uplink 463.3 to 464.7, downlink 552.2 to 553.7 cycles at the pins | CI run |
| Lost frame damages only its symbol | met in `frame_loss` and the model tests | CI run |
| Lost clock mutes, alarms, recovers without reset | met for radio RX (`radio_clock_stop`) and fronthaul RX (`fh_rx_cut`, a frame cut by the stop), and in the link unit test | CI run |
| Bridges never reorder or drop silently, count every overflow | met in the link unit tests, the bridge model, the radio RX fault cases (`radio_rx_errors`, `radio_rx_error_words`) and the fronthaul RX cases `fh_rx_idle_pattern` (frame data that looks like idle words) and `fh_rx_split_sfd` | CI run, `runs/formal/model_check.md` |
| Peer not syntonized slips one BF and counts it (DR-5) | met in `peer_drift` (two slips, each skipping one BF number and muting one symbol) and `early_frame` (a frame 145 cycles early slips, clears every slot tag and mutes at once) | CI run |
| No FPGA primitive in the chip tree | met, check seen to fail on planted primitives | `tools/check_primitives.py`, `tests/flow` |
| Every port with pin and I/O standard, clock inputs on clock pins | met | `tools/pinplan/check_pins.py` |
| Each unit a third faster than its clock out of context | met for every unit | `runs/ooc/ooc_20261220_e1c312d.md`, `runs/ooc/ooc_mgmt_20261221_95f62d5.md` (management units, seeds 1 and 2) |
| Whole design placed and routed, every clock met | met at commit `9148ae5` on seeds 1 and 2 (core 69.13 and 68.89 MHz against 49.15, links 199.16 to 245.76 MHz against 150.01) and at `e1c312d` on all four seeds, no hold violation, every clock crossing within bound, 55,005 of 83,640 logic cells (66 %) | `runs/pnr/pnr_20261221_9148ae5.md`, `runs/pnr/pnr_20261220_e1c312d.md`, `runs/pnr/pnr_20261220_871dae0.md` |
| Line coverage of the chip RTL by the top-level cases | 96.5 % over 18 cases, remaining gaps listed | `runs/top/coverage_20261220_c63911e.md` |
| Management port and trace readout at the FPGA pins | register access over RGMII, MAC counters, back-to-back requests, resets of eth_tx, eth_rx, mgmt and sdram in mid-traffic, and SDRAM readout equal to the SDRAM model, in `mgmt_mac` and `mgmt_resets` at FPGA level | `runs/top/fpga_level_20261221.md` |

## Known issues

Each item says why it is open.

1. **Logic size against the estimate.** The routed design uses 55,005 logic cells against
   the requirements' estimate of 52,400 LUTs (`runs/pnr/pnr_20261221_9148ae5.md`). Per
   unit (`runs/ooc/ooc_20261220_e1c312d.md`) the compressor and decompressor are 12 % and
   23 % above their estimates, the framer and deframer together 4.3 times theirs (the
   CRC-32, the ring copy and the byte aligner must each finish a 12-byte entry per cycle)
   and the radio TX bridge 1.9 times (its packer). The register bus is tied off in the
   FPGA top, so logic that only the registers read may be trimmed, and the real figure
   is higher.
2. **RGMII receive budget.** At FPGA level the top-level bench reaches every register
   through the RGMII pins, with RXD and RX_CTL centred on RXC as an RGMII-ID PHY sends
   them. The bench gives RXC no clock-network insertion delay, and nextpnr does not report
   the I/O cell delays, so the receive budget of DR-4 stays open until a routed run gives
   that delay.
3. **Gated-clock step proof on an engine is undecided.** The step is proved equivalent on
   a test block in CI, and a planted fault fails the proof. On a compressor, k-induction
   with Yices (the induction step fails at depth 6), ABC PDR (undecided after 2,900 s),
   ABC `dsec` (no result in 900 s) and `equiv_simple` with `equiv_induct` (no result in
   1,800 s) gave no decision before the logic cuts, and `flow/equiv_gated_clock.py` on the
   smaller compressor gave none in 1,500 s.
4. **Four-state reset run is short.** The chip RTL now elaborates in Icarus 13, and
   `reset-x` in CI checks that no chip-top output or core control signal is unknown after
   reset, with SRAMs filled with zeros and with ones. It runs 4,000 core cycles with idle
   links only, and Icarus 12 (`/usr/bin/iverilog`) cannot compile the CRC functions, so
   the run fails unless Icarus 13 comes first on PATH. `fh_tx_ready` is unknown for about 4 cycles after
   the core reset while `fh_tx_valid` is low, which its only user ignores.
5. **Radio TX bridge hazards.** Three behaviours were kept exactly while the bridge was
   cut, and no case reaches them: after a TX core reset the link half's head entry is not
   cleared, so a waiting BF start can be spliced onto the next BF; after a FIFO-full drop
   inside a BF the link half carries on into the next BF's entries; and a 127-beat BF
   followed at once by another loses the second BF's first entry, so a payload word is
   sent as its marker. The sample buffer always delivers 128 beats, so the last needs a
   fault upstream.
6. **Uplink latency at small `LAUNCH_OFFSET`.** The register clamps writes to 3 to 200.
   Below about 26 cycles the header waits for the copy of engine 0 and the TX link half
   for its start level, so at 3 the uplink latency is 457 cycles at the pins instead of
   the 435 that the offset alone would give. `UL_LATENCY_LAST` follows the pins (457 in
   `registers`). The default of 32 is not affected.
7. **Slot owner rule outside the deframer model.** The deframer model (`formal/deframer.m`)
   takes a frame's header, writes and verdict as one step, so it never overlaps one
   frame's verdict with the next frame's header. The rule that a commit sets its slot's tag
   only while its frame is the last one whose header cleared the slot is therefore checked
   in simulation only (`dup_bad_fcs`), and no pipeline model of the deframer was written.
8. **Fronthaul RX after a cut in the peer's transmitter.** A frame that the peer's
   transmitter cuts, by its own reset, is completed from the training idles that follow,
   up to the length in its start word. A long frame cut early can run past the 256
   training words and take the next start word with it, so one more frame is lost, and
   the link recovers at the next idle gap or after 4,096 words without a position-0 idle.
   The chip's clock-loss reset clears the RX state, so `fh_rx_cut` does not show this,
   and no case resets the peer's transmitter alone.
9. **Link start-up.** The input delays are fixed at 33 taps and not trained, and the edge
    clocks and dividers are not synchronized at start-up, so lane word phase relies on
    the chip's deskew. Nothing was run on hardware.
10. **Place and route.** The edge floorplan (`flow/floorplan.py`) stalled nextpnr's
    legaliser at 93 % fill and is left out. At 66 % every clock is met without it, and it
    was not tried again. Hold was checked only by nextpnr's own analysis, and the timing
    budgets of the external interfaces are not done.
11. **Bench limits.** A BF muted part way through is checked bit by bit (every bit the
    expected bit or zero), not sample by sample. At FPGA level (`tb/top/run.sh <case>
    verilator fpga`) a register access is a request frame and takes about one BF. The
    latency registers are then compared with the pins only when the read ends within 216
    cycles of the frame's SFD or the window's marker, the case time-out is 120 BFs longer,
    and a check that needs a read within a BF of an event can miss it. CI runs `short`,
    `mgmt_mac` and `mgmt_resets` at FPGA level and the other directed cases at chip level.
    `runs/top/fpga_level_20261221.md` lists which directed cases pass at FPGA level.
12. **Not yet built or run:** the netlist smoke test, a FIFO high-water register (DR-7
    reads the overflow counters instead), and cases for the coverage gaps listed in
    `runs/top/coverage_20261220_c63911e.md` (radio RX FIFO overflow). The side-by-side benches that showed each cut unit equal
    to its earlier version cycle for cycle were run outside the repository and are not
    committed.
13. **Requirements arithmetic.** The requirements list 56 SDRAM pins. A 256-Mbit x32 SDR
    SDRAM has 12 address lines, which gives exactly 56 (12 + 2 + 32 + 4 + 6). The pin plan
    keeps 56 and records this in `doc/pin_plan.rst`.
