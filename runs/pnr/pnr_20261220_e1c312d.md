# Full place and route after the logic cuts, commit e1c312d

`flow/full.sh` on a clean clone of commit `e1c312d`: synthesis with the gated-clock step,
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static` with router1 and
`--timing-allow-fail` on four seeds side by side, timing, and `ecppack`. The logic cuts
(`runs/ooc/ooc_20261220_e1c312d.md`) brought the design from 94 % to 66 % of the logic
cells, and routing went from one seed of four in 104 minutes (`pnr_20261220_871dae0.md`)
to all four seeds in 24 to 61 minutes. The whole run took 89 minutes.

```
FULL=<clone>/out SEEDS="1 2 3 4" PNR_EXTRA=--timing-allow-fail flow/full.sh
python3 flow/timing_report.py out/pnr/seedN/report.json out/pnr/seedN/nextpnr.log
python3 flow/crossing_check.py out/pnr/seedN/report.json
```

| Resource | Used | Device | Estimate in the requirements | At 871dae0 |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 54,827 | 83,640 (66 %) | 52,400 LUTs | 78,458 |
| TRELLIS_FF | 44,373 | 83,640 (53 %) | | 54,605 |
| DP16KD | 151 | 208 (73 %) | 152 | 148 |
| MULT18X18D | 112 | 156 (72 %) | 112 | 105 |
| TRELLIS_IO | 117 | 365 | about 150 pins | 117 |
| EHXPLLL | 4 | 4 | 4 | 4 |

Synthesis took 9 minutes. Routed Fmax in MHz, against 49.15 for core, 150.01 for the
links and 62.50 for mgmt:

| Seed | core | radio_rx | radio_tx | fh_rx | fh_tx | mgmt | SA (s) | Router1 (s) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 64.73 | 228.26 | 249.88 | 211.69 | 224.11 | 267.59 | 573 | 3,639 |
| 2 | 65.57 | 228.15 | 226.14 | 196.97 | 221.88 | 300.66 | 491 | 1,459 |
| 3 | 65.47 | 226.35 | 235.02 | 214.87 | 229.41 | 282.73 | 446 | 2,390 |
| 4 | 67.54 | 185.60 | 207.56 | 196.50 | 212.22 | 351.12 | 491 | 1,739 |

Every clock meets its constraint on every seed, with a worst setup slack of 4.90 ns on
core (seed 1) and 1.28 ns on the links (radio_rx, seed 4). nextpnr's post-route hold
check reported no violation on any seed. Routing again beat the placer's estimate: core
went from 59.52, 61.14, 60.00 and 59.54 MHz to the figures above. Seed 1 is the committed
seed of `make full`. The worst core path of
seed 2 runs from the deframer's verdict queue into the commit flag of timing and control:

```
Info: Max frequency for clock     '$glbnet$clk_core': 65.57 MHz (PASS at 49.15 MHz)
Info:   clk-to-q  0.40  0.40 Source chip.deframer.verdict_head_TRELLIS_FF_Q.Q
Info:      setup  0.00  15.25 Source chip.timing.dfr_commit_TRELLIS_FF_Q.DI
Info: 4.72 ns logic, 10.53 ns routing
```

`flow/crossing_check.py` found every data crossing within one destination period on
every seed. The closest to its bound is 2.16 ns from core into fh_tx on seed 4, against
6.67 ns.
On seed 2:

```
clk_core       -> clk_fh_tx        2.04 ns  bound   6.67 ns  ok  chip.fh_tx_bridge.fifo.write_gray[0]
clk_fh_tx      -> clk_core         2.00 ns  bound  20.35 ns  ok  chip.fh_tx_bridge.fifo.read_gray[2]
clk_core       -> clk_fh_rx      8 reset assertion arcs into reset synchronizers
crossing check: 9 clock pairs with data crossings, 0 failures
```

`pnr_20261220_e1c312d_seed2.png` is the placement of seed 2 (`flow/placement_png.py`):
compressors red, decompressors blue, radio bridges orange, fronthaul bridges green,
framer and deframer purple, sample buffers cyan, the rest grey.

Not checked in this run: the timing budgets of the external interfaces (the LVDS input
delays are fixed, and the RGMII and SDRAM logic is not built), and hold beyond nextpnr's
own analysis.
