# tsavorite-fhc

Fronthaul compression subsystem of a 64-antenna radio-unit chip, prototyped on an
LFE5U-85F-8 (CABGA756) at a tenth of silicon speed. Eight compressor engines compress
uplink IQ from the radio links into Ethernet frames on the fronthaul link, and eight
decompressor engines turn downlink frames back into basic frames for the radio board.
Each engine serves eight antenna-carriers with a six-tap sign-LMS predictor, a
near-lossless quantizer steered by a rate controller toward ratio 2 or 4, and
Golomb-Rice coding. A gigabit management port (RGMII MAC with a register access protocol
and an MDIO master) reaches every register, and a trace unit captures one probe of 32 bits
per core cycle into a 256-Mbit SDR SDRAM for readout over that port.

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
testbenches (compressor, decompressor, core, link, management unit, trace unit with a
stalled-controller overflow, ECP5 models, testbench models, FPGA top smoke), the
four-state reset run of the chip top in Icarus with a frame each way, the netlist smoke
test (`short` on the mapped netlists of one compressor and one decompressor), the
top-level testbench (`short` at chip and FPGA level, the directed design-review and fault
cases at chip level, and the management port cases `mgmt_mac` and `mgmt_resets` at FPGA
level, each stopping on an SRAM read of the address being written), synthesis of the
whole design with `nextpnr-ecp5 --pack-only`, and the planted-fault table. The directed
case `trace_probes` captures probes 0 to 3 around a symbol start, a BF number and an
immediate trigger, reads each capture back over the management port and compares every
word with the model words of `model/trace_expect.py`. The directed case
`silent_mid_symbol` checks the uplink frame spacing against the start delay that the
specification derives for each frame from its segment lengths.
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
| `make trace-full` | trace unit captures of the whole 256-Mbit ring, with every word read back |
| `make netlist-smoke`, `make netlist-plant` | `short` on the mapped netlist of the whole chip, and the engine netlist run with one parity LUT inverted |
| `make coverage` | line coverage of the chip RTL over every top-level case (`build/coverage/summary.txt`) |

## Documents

| File | Content |
| --- | --- |
| `doc/specification.rst` | formats, arithmetic, rate control, timing, clocks, resets, buffers |
| `doc/interface.rst` | chip top ports, register map, outcomes where requests meet |
| `doc/design_review.rst` | review findings with their tests and status |
| `doc/model.rst` | model structure, vector formats, tuning record |
| `doc/formal.rst` | the Murphi models (link bridge, deframer, management request queue), what they leave out, what they found |
| `doc/pin_plan.rst` | pin and bank plan, PLL settings |
| `runs/` | run records |

## Status

Figures below come from the runs named with them. The CI figures are from `bash .ci/run`
on a clean clone of commit `3049cb7` with an empty HOME: 80 of 80 checks passed, in 12
minutes 1 second. The place and route figures come from commit `165ae87`, whose RTL,
constraints and flow are those of `3049cb7`; the commits between change the link and
top-level benches, their cases, the CI lists, run records and documents. The commits after
`3049cb7` change documents only.

| Target | State | Evidence |
| --- | --- | --- |
| Added EVM at most 1.5 % (ratio 2) and 6 % (ratio 4), no smoothing overflow at full load | met: 0.177 % and 2.948 %, 0 overflows, 64 AxC for 10 ms | `runs/evm/evm_64axc_20slot_20261220_6957f5c88e00.md` |
| Achieved ratio | 2.000 and 3.986 on engine payload, 1.950 and 3.792 on the link with headers | same run |
| RTL bit-exact with the model | met in the unit testbenches (8 model cases, all engines), at the chip top in `short` (552 BFs, a 276-BF symbol at ratio 2 and a 274-BF symbol at ratio 4, non-zero AxC offsets) at chip and FPGA level, in 55 directed cases, and over a full slot of 1,920 BFs | CI run, `runs/top/top_slot_20261220_871dae0.md` |
| Latency at most 9,830 cycles, constant within 128 | met in `short`: uplink 464.0 to 465.3, downlink 553.1 to 554.7 cycles at the chip pins, and the latency registers within 2 cycles of the pins | CI run, `runs/top/ul_latency_20261221_0b1d4e0.md` |
| Lost frame damages only its symbol | met in `frame_loss`, in `deframer_overrun` (frames that lose a deframer queue write on a link 8 % fast are given up and counted, and playout is bit-exact from the symbol start after the downlink is acquired again), in `dl_play_start` (no frame for 300 BFs after the reset, then a window lost between the acquisition and the symbol start where playout begins: both muted, neither counted on `MISSING_WINDOW`, bit-exact from the symbol start), in `dl_play_acquire_symbol` (a window lost in the first symbol after an acquisition on a symbol start, muted and counted once) and in the model tests | CI run, `runs/top/deframer_overrun_20261221.md`, `runs/top/dl_play_start_20261222.md`, `runs/top/acquisition_repair_20261222.md` |
| Lost clock mutes, alarms, recovers without reset | met for radio RX (`radio_clock_stop`), fronthaul RX (`fh_rx_cut`, a frame cut by the stop) and the management RXC (`mgmt_resets`), and in the link unit test | CI run |
| Bridges never reorder or drop silently, count every overflow | met in the link unit tests, the bridge model, the radio RX fault cases (`radio_rx_errors`, `radio_rx_error_words`, `radio_rx_overflow`, where a dropped BF becomes discard BFs to the next symbol start, `radio_rx_early`, BFs up to 8 cycles early with none dropped), the uplink acquisition cases `radio_rx_resync_odd`, `radio_rx_resync_odd4`, `radio_rx_resync_even`, `radio_rx_early20` and `radio_rx_early60` (every window sent whole or counted missing at a slip and acquisition, no overwritten BF sent as coded data), `radio_rx_overflow_backlog` (after an overflow the uplink acquires with the FIFO fill of BFs on time, and the latency register follows the pins), `radio_rx_back_to_back` (the same after BFs sent back to back, which are dropped and do not acquire), `ul_acquire_early5` to `ul_acquire_early8` and `ul_slip_acquire_early` (BFs 5 to 8 cycles early against the BF that acquired are held with no drop or slip, and the symbol after a late acquiring BF is compressed) and `radio_rx_lost_in_wait` (a frame in every window while the link is down during a phase change), the framer case `launch_offset_mixed` (every frame whole at the lowest `LAUNCH_OFFSET`), the radio TX cases, the fronthaul TX case `fh_tx_slow` (a window that finds two frames waiting is dropped whole and counted) and the fronthaul RX cases `fh_rx_idle_pattern` (frame data that looks like idle words), `fh_rx_split_sfd` and `fh_rx_catch_up` (frames sent back to back after four late frames, with their gaps off counter position 0 for 13,127 words, every frame committed with no alignment restart) | CI run, `runs/top/fh_rx_catch_up_20261226.md`, `runs/formal/model_check.md`, `runs/top/uplink_resync_20261221.md`, `runs/top/fault_cases_20261222.md`, `runs/top/radio_rx_back_to_back_20261222.md`, `runs/top/ul_acquire_early_20261222.md`, `runs/top/acquisition_repair_20261222.md`, `runs/top/framer_copy_lead_20261221.md`, `runs/top/framer_20261221_53c1af6.md`, `runs/formal/bridge_monitor_20261221.md`, `runs/top/radio_rx_overflow_20261221.md`, `runs/top/radio_rx_early_20261221.md` |
| Peer not syntonized slips one BF and counts it (DR-5) | met in `peer_drift` (two slips, each skipping one BF number and muting one symbol), `early_frame` (a frame 145 cycles early slips, clears every slot tag and mutes at once), `dl_acquire_steps` (32 frames 100 cycles late, one slip each, with the next frame 8 cycles early to 23 cycles late against the new schedule) and `dl_acquire_header` and `dl_acquire_header_same` (a header captured as the first frame acquires is checked against that acquisition, no slip) | CI run, `runs/top/dl_acquire_header_20261222.md` |
| Every register reachable through the FPGA pins | met: at FPGA level every register access of the top-level bench is a request frame through the RGMII pins; `short`, `mgmt_mac` (bad FCS, runt, oversize, unknown EtherType, back-to-back requests, a request during a trace readout) and `mgmt_resets` (eth_tx, eth_rx, mgmt and sdram resets in mid-traffic, RXC stop and restart) run there in CI, and 54 of the 56 cases of `make top-directed`'s FPGA list pass there at `165ae87`, with RXC 4 ns late and the receive data valid 1.2 ns either side of each edge (`radio_rx_errors` and `radio_rx_overflow` miss events while a read crosses the port) | CI run, `runs/top/fpga_level_20261226_165ae87.md` |
| Trace capture, 32 bits per core cycle for 8,388,608 cycles, read back over the management port | met: the full 256 Mbit written with refresh running, no overflow, every word read back (trace unit bench); every probe captured at the top level and read back over RGMII equal to the model (`trace_probes`); a stalled controller counts its dropped words | `runs/trace/trace_full_20261221_b4b8126.md`, CI run |
| No FPGA primitive in the chip tree | met, check seen to fail on planted primitives | `tools/check_primitives.py`, `tests/flow` |
| Every port with pin and I/O standard, clock inputs on clock pins | met | `tools/pinplan/check_pins.py` |
| Each unit a third faster than its clock out of context | met for every unit on seed 1 at `5ae74fa`, and on seeds 1 and 2 for the management, trace and register units, except the radio RX bridge with its 32-entry FIFO, whose link half reached 183.8 MHz on seed 1 and 201.4 MHz on seed 2 against 200, 203.1 MHz on seed 1 at `1552163` (where the core timing and register units also meet 65.5 MHz), 183.5 to 197.6 MHz on seeds 1 to 4 at `178a15a` and 199.0 and 206.8 MHz on seeds 1 and 2 at `f4dde03` (where the deframer and core timing units meet 65.5 MHz at 78.0 and 79.9), with its core half at 110.7 MHz or more (known issue 18); the fronthaul RX bridge meets 200 and 65.5 MHz at `165ae87`, at 254.5 and 246.9 MHz on its link clock on seeds 1 and 2 | `runs/ooc/ooc_20261221_5ae74fa.md`, `runs/ooc/ooc_mgmt_20261221_95f62d5.md`, `runs/ooc/ooc_trace_20261221_5610edb.md`, `runs/ooc/ooc_core_regs_20261221_4500263.md`, `runs/ooc/ooc_core_regs_20261221_e5ff8d2.md`, `runs/ooc/crossings_20261221_5b53780.md`, `runs/ooc/crossings_20261221_0f2b026.md`, `runs/ooc/ooc_radio_rx_20261221.md`, `runs/ooc/ooc_20261222_1552163.md`, `runs/ooc/ooc_radio_rx_20261222_178a15a.md`, `runs/ooc/ooc_20261222_f4dde03.md`, `runs/ooc/ooc_fh_rx_20261226_165ae87.md` |
| Whole design placed and routed, every clock met | met on the committed seed 2 at `165ae87`, and on seeds 1 and 4: core 57.76 to 63.63 MHz against 49.15, sdram 104.10 to 109.64 against 98.31, eth_tx 136.93 to 141.02 and RXC 185.25 to 200.56 against 125, links 167.87 to 225.23 against 150.01, mgmt 106.02 to 113.11 against 62.50, no hold violation, and the crossing check holds all 356 arcs within their table bounds (worst Gray-coded arc 2.31 ns against 6.67 ns); the smallest margin is 0.566 ns (sdram, seed 1), and 0.826 ns (eth_tx) on the committed seed; 69,018 of 83,640 logic cells (82 %). Seed 3 misses sdram at 95.27 MHz (known issue 19) | `runs/pnr/pnr_20261226_165ae87.md` |
| Line coverage of the chip RTL by the top-level cases | 96.5 % over 18 cases before the management and trace units, not measured since | `runs/top/coverage_20261220_c63911e.md` |

## Known issues

Each item says why it is open.

1. **Logic size against the estimate.** With the register bus connected, the management
   and trace units built and the counters in LUT RAM, the design packs into 69,018 logic
   cells of 83,640 at `165ae87` against the requirements' estimate of 52,400 LUTs. Per unit
   (`runs/ooc/ooc_20261221_5ae74fa.md`) the compressor and decompressor are 18 % and 27 %
   above their estimates, the framer and deframer together 4.6 times theirs (the CRC-32,
   the ring copy and the byte aligner must each finish a 12-byte entry per cycle) and the
   radio TX bridge 1.9 times (its packer). The management unit (2,376 cells, 3 EBR) and
   the trace unit (3,057 cells, 2 EBR) are within theirs. The register block takes 3,391
   cells with its two-cycle read (`runs/ooc/ooc_core_regs_20261221_e5ff8d2.md`). At this
   fill the router needs 20 minutes to over an hour per seed (`runs/pnr/pnr_20261226_165ae87.md`).
2. **eth_tx margin.** The management MAC's transmit logic has an eight-LUT path with about
   6 ns of routing, so its margin follows the placement. At `165ae87` every seed meets
   eth_tx, at 136.93 to 151.49 MHz against 125 (`runs/pnr/pnr_20261226_165ae87.md`), but
   seed 1 missed it at 124.04 MHz at `178a15a` and at 124.13 MHz at `1552163`, where the
   logic was the same, and at `d768420` seed 1 had not finished routing after 4,500 s. At
   82 % fill the router's run time and the eth_tx margin depend strongly on the placement.
   The committed seed is 2 (`flow/seed`).
3. **RGMII receive budget rests on assumed figures (DR-4).** RXD and RX_CTL pass 127 taps
   of input delay (3.175 ns at an assumed 25 ps a tap), so that RXC, which reaches the
   IDDRX1F cells 3 to 4 ns after the pin (assumed), samples each nibble inside its own
   window. With the PHY's assumed 1.2 ns either side of its edge, the smallest margin is
   0.375 ns of hold at 4 ns insertion, before the input register's own setup and hold,
   for which there is no figure (`doc/pin_plan.rst`, `runs/top/rgmii_rx_20261221.md`).
   nextpnr gives the clock network no insertion delay and does not model the delay taps,
   so no part of the budget comes from a routed figure, and 127 taps is the end of the
   delay cell's range, so an insertion above about 4.4 ns cannot be met.
4. **Gated-clock step proof on an engine is undecided.** The step is proved equivalent on
   a test block in CI, and a planted fault fails the proof. On a compressor, k-induction
   with Yices (the induction step fails at depth 6), ABC PDR (undecided after 2,900 s),
   ABC `dsec` (no result in 900 s) and `equiv_simple` with `equiv_induct` (no result in
   1,800 s) gave no decision before the logic cuts, and `flow/equiv_gated_clock.py` on the
   smaller compressor gave none in 1,500 s. The netlist smoke test in CI runs `short` on
   the mapped netlists of one compressor and one decompressor instead.
   `make netlist-smoke` runs `short` bit-exact on the mapped netlist of the whole chip
   (commit `67cb9be`, 38 minutes with its synthesis).
5. **Four-state reset run needs Icarus 13.** `reset-x` needs Icarus 13, because Icarus 12
   (`/usr/bin/iverilog`) cannot compile the CRC functions, so the run fails unless Icarus
   13 comes first on PATH.
6. **`LAUNCH_OFFSET` cannot go below 30.** The framer sends a segment only once all of it
   is copied, so below about 29 cycles a long segment after short ones can leave a frame
   without entries on a link 100 ppm fast. The register therefore clamps writes to 30 to
   200 (specification, Compressor and framer), and the uplink latency can be lowered by at
   most 2 cycles from the default of 32. At 30 a segment of engine 0 above 2,016 bits
   still holds the SFD back by up to 3 cycles, which `UL_LATENCY_LAST` follows.
7. **Latency registers at the FPGA pins.** The registers measure at the chip's link-word
   ports with the crossing delays of the chip's bridges. The FPGA's DDR gearing adds up to
   1.6 cycles at the pins, so the bench allows 4 cycles between register and pins at FPGA
   level against 2 at chip level (`runs/top/fpga_level_20261221.md`). The gearing delay is
   measured, not derived in the specification.
8. **Slot owner rule outside the deframer model.** The deframer model (`formal/deframer.m`)
   takes a frame's header, writes and verdict as one step, so it never overlaps one
   frame's verdict with the next frame's header. The rule that a commit sets its slot's tag
   only while its frame is the last one whose header cleared the slot is therefore checked
   in simulation only (`dup_bad_fcs`), and no pipeline model of the deframer was written.
9. **Fronthaul RX after a cut in the peer's transmitter.** A frame that the peer's
   transmitter cuts, by its own reset, is completed from the training idles that follow,
   up to the length in its start word. A long frame cut early can run past the 256
   training words and take the next start word with it, so one more frame is lost, and
   the link recovers at the next idle gap or after 4,096 words outside frames without a
   position-0 idle.
   The chip's clock-loss reset clears the RX state, so `fh_rx_cut` does not show this,
   and no case resets the peer's transmitter alone.
10. **Radio RX drop after the read of its BF.** A BF that the radio RX bridge drops is read
   as a discard BF when the drop arrives before the uplink reads the BF. The drop comes
   within 8 cycles of the BF's last kept beat, so a BF that loses one of its last entries,
   on a link just fast enough to overflow, is dropped about 124 cycles after its first
   beat. That is before the read of a BF on time (128 cycles), but after the read of a BF
   that came more than 4 cycles late inside the tolerance, which is then compressed from
   partial samples and damages only its own symbol. The link unit testbench shows a drop
   124 cycles after the first beat with its core clock 27 % slow
   (`runs/top/radio_rx_early_20261221.md`). No top-level case combines a late BF with such
   an overflow.
11. **Trace capture after a core reset.** A core reset leaves the SDRAM controller
    running. A last burst still pending there can report its write after the reset ends,
    and a capture that has already handed over its own last word would then end early. No
    case reaches it.
12. **Link start-up.** The input delays are fixed at 33 taps and not trained, and the edge
    clocks and dividers are not synchronized at start-up, so lane word phase relies on
    the chip's deskew. No budget accounts for the edge-clock insertion delay of the LVDS
    receive links against their 33-tap data delay. Nothing was run on hardware.
13. **Place and route.** The edge floorplan (`flow/floorplan.py`) stalled nextpnr's
    legaliser at 93 % fill and is left out. Hold was checked only by nextpnr's own
    analysis, and the timing budgets of the external interfaces are checked in simulation
    only, with assumed I/O figures (`doc/pin_plan.rst`).
14. **Bench limits.** A BF muted part way through is checked bit by bit (every bit the
    expected bit or zero), not sample by sample. At FPGA level a register access is a
    request frame and takes about one BF, so `radio_rx_errors` and `radio_rx_overflow`,
    which need a read within a BF of an event, fail there and run at chip level in CI.
    The top-level trace captures cover trigger sources 0 to 2 and lanes up to 5, and the
    probe 1 queue full only in the trace unit bench. The planted-fault runs of the
    management unit (`tb/unit/mgmt/plant.sh`) and the core (`tb/unit/core/plant.sh`) are
    not in CI. The counter bench reads the old register block from the repository
    history, so it needs a full clone. The side-by-side benches that showed each unit cut
    for size equal to its earlier version were not kept, and that claim rests on the
    top-level cases, the unit benches and the routed runs. The radio board and fronthaul
    peer models time an RX word at the edge where they drive it, one link word before the
    chip takes it in, where the unit benches use the take-in edge.
15. **Requirements arithmetic.** The requirements list 56 SDRAM pins. A 256-Mbit x32 SDR
    SDRAM has 12 address lines, which gives exactly 56 (12 + 2 + 32 + 4 + 6). The pin plan
    keeps 56 and records this in `doc/pin_plan.rst`.
16. **Uplink latency register with early BFs.** `UL_LATENCY` counts from `ul_marker`, where
    the marker leaves the radio RX FIFO. A BF that arrives early waits there for the BF
    before it, up to about 30 cycles while the FIFO has room, and the register leaves that
    wait out. With BFs 6 cycles early it read 462 to 463 against 469.2 at the pins, and
    with BFs 20 cycles early it took 462 or 463 against 483.1 to 483.5
    (`runs/top/uplink_resync_20261221.md`). The same holds for BFs that come early against
    the BF that acquired the uplink: in `ul_acquire_early6`, with every BF after the
    acquiring one 6 cycles early, `UL_LATENCY_MIN` read 464 against 470.2 at the pins
    (`runs/top/ul_acquire_early_20261222.md`). `radio_rx_early`, `radio_rx_early20` and
    `radio_rx_early60` do not compare the register with the pins, and the
    `ul_acquire_early` cases allow the step below the pins.
17. **Deframer queue guards.** A header is refused, as a header error, while four accepted
    frames wait for their verdicts. No case fills the descriptor and verdict queues, so
    this guard is not exercised. On 2026-12-21 `deframer_overrun` gave up 7 frames against
    6 lost writes at FPGA level, because the fronthaul RX link half lost alignment once near
    the end of the burst on a link 8 % above its rated clock, where the chip level gave up
    6 (`runs/top/deframer_overrun_20261221.md`). At `165ae87`, and with the link half before
    it, the FPGA level gives up 6 (`runs/top/fpga_level_20261226_165ae87.md`). The cause of
    that alignment loss was not traced, and nothing shows which change removed it.
18. **Radio RX bridge out of context.** With its 32-entry FIFO the radio RX bridge's link
    half misses, on some seeds, the 200 MHz that leaves a third in hand at 150 MHz out of
    context. At `178a15a` it reached 184.0, 188.9, 183.5 and 197.6 MHz on seeds 1 to 4
    (`runs/ooc/ooc_radio_rx_20261222_178a15a.md`), and at `f4dde03`, whose link half adds
    the flag for a marker sent back to back, 199.0 and 206.8 MHz on seeds 1 and 2
    (`runs/ooc/ooc_20261222_f4dde03.md`). The critical path ends at a beat RAM write enable
    with 3.4 to 4.2 ns of routing, so the figure follows the placement. In the whole
    design the link reaches 179.89 to 202.27 MHz on seeds 1 to 4 at `165ae87`.
19. **sdram margin on seed 3.** At `165ae87` seed 3 misses the sdram clock at 95.27 MHz
    against 98.31 (0.325 ns), while seeds 1, 2 and 4 meet it at 104.10 to 109.64 MHz. The
    path runs from the SDRAM controller's command state through the word-take logic and
    the trace FIFO's pop to its read pointer, nine LUT levels with 2.38 ns of logic and
    6.75 to 8.12 ns of routing on seeds 1 to 3, so the margin follows the placement. The
    trace unit was the same at `f4dde03`, where seed 3 met sdram at 105.04 MHz. No register
    was added on that path, because the change at `165ae87` was held to the fronthaul RX
    link half (`runs/pnr/pnr_20261226_165ae87.md`).
