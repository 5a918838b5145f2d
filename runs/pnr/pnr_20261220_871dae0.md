# Full place and route, commit 871dae0

The first complete run of a committed state: synthesis, the gated-clock step,
`nextpnr-ecp5 --85k --package CABGA756 --speed 8` with `--placer static`, router1 and
`--timing-allow-fail`, timing, and `ecppack`, on a clean clone of commit `871dae0` (the
RTL of `cf52bc2`, before the logic cuts). Four seeds were started side by side. Seed 1
finished and is recorded here. Seeds 2 to 4 still had 25,000 to 41,000 arcs to route
after 110 minutes of routing and were stopped, because router1 was ripping up without
progress.

```
FULL=<clone>/out SEEDS="1 2 3 4" PNR_EXTRA=--timing-allow-fail flow/full.sh
python3 flow/timing_report.py out/pnr/seed1/report.json out/pnr/seed1/nextpnr.log
python3 flow/crossing_check.py out/pnr/seed1/report.json
```

Synthesis took 10 minutes. On seed 1 the static placer and the SA refinement (1,469 s)
took 33 minutes and router1 took 104 minutes (6,247 s), 146 minutes for place and route
in all.

| Resource | Used | Device | Estimate in the requirements |
| --- | --- | --- | --- |
| TRELLIS_COMB | 78,458 | 83,640 (94 %) | 52,400 LUTs |
| TRELLIS_FF | 54,605 | 83,640 (65 %) | |
| TRELLIS_RAMW | 889 | 10,455 | |
| DP16KD | 148 | 208 (71 %) | 152 |
| MULT18X18D | 105 | 156 (67 %) | 112 |
| TRELLIS_IO | 117 | 365 | about 150 pins |
| EHXPLLL | 4 | 4 | 4 |

| Clock | Placement estimate (MHz) | Routed Fmax (MHz) | Target (MHz) | Setup slack (ns) |
| --- | --- | --- | --- | --- |
| core | 56.97 | 65.15 | 49.15 | 4.995 |
| radio_rx | 142.63 | 180.80 | 150.01 | 1.135 |
| radio_tx | 200.88 | 222.52 | 150.01 | 2.172 |
| fh_rx | 114.34 | 173.70 | 150.01 | 0.909 |
| fh_tx | 248.20 | 219.68 | 150.01 | 2.114 |
| mgmt | 152.30 | 208.86 | 62.50 | 11.212 |

Every clock meets its constraint after routing, and the routed delays beat the placer's
estimate on every clock but fh_tx (core by 14 %). nextpnr's post-route hold check
reported no violation, and `flow/timing_report.py` reads that from the routed part of
the log. The worst core path runs from the uplink sample buffer's slot-start flag, which
fans out to all eight compressors, through the engine start and the rate controller's
bucket into the step index, with 10.84 of its 15.35 ns in routing:

```
Info: Max frequency for clock     '$glbnet$clk_core': 65.15 MHz (PASS at 49.15 MHz)
Info:   clk-to-q  0.40  0.40 Source chip.ul_sample_buffer.eng_in_slot_start_TRELLIS_FF_Q.Q
Info:    routing  1.54  1.93 Net chip.eng_in_slot_start (118,33) -> (118,54)
Info:      setup  0.00 15.35 Source chip.g_compressor[5].compressor.step_index_TRELLIS_FF_Q_2.DI
Info: 4.51 ns logic, 10.84 ns routing
```

## Clock crossings

`flow/crossing_check.py` first read only nextpnr's worst path per clock pair. On this run
that path from core to fh_tx was the core reset's asynchronous assertion into the fh_tx
reset synchronizer, 7.02 ns against the 6.67 ns bound, and it hid every data crossing of
that pair. The check now reads every routed arc from the JSON report. A data crossing
must leave a flop and reach a flop of the other domain within one destination period,
an arc through logic fails, and an arc into LSR must end on a reset synchronizer, whose
release is synchronized again. Every data crossing is within its bound:

```
clk_core       -> clk_fh_tx        2.23 ns  bound   6.67 ns  ok  chip.fh_tx_bridge.fifo.write_gray[0]
clk_core       -> clk_mgmt         3.82 ns  bound  16.00 ns  ok  chip.core_alarm[3]
clk_core       -> clk_fh_rx      8 reset assertion arcs into reset synchronizers
crossing check: 9 clock pairs with data crossings, 0 failures
```

## Placement

`pnr_20261220_871dae0_seed1.png` shows the routed placement of seed 1, made by
`flow/placement_png.py`. The design fills the device, and the radio and fronthaul bridges
sit where the placer put them because the edge floorplan is left out at this fill.

## What this run leaves open

The fill of 94 % made routing slow and seed dependent: one seed of four routed in 104
minutes. The logic cuts that followed this commit bring the design to 71 % of the logic
cells (`pnr_20261220_e1c312d.md`). Hold was checked only by nextpnr's own analysis, and
the external interface budgets were not checked.
