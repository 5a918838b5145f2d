# Full place and route of the final RTL, commit 9148ae5

`flow/full.sh` on a clean clone of commit `9148ae5`, whose RTL is that of `1a7a135` (the
radio RX error-word fix, the deframer's 64-cycle write window and the Icarus rewrites on
top of `e1c312d`). Same flow as `pnr_20261220_e1c312d.md`: `--placer static`, router1,
`--timing-allow-fail`, seeds 1, 2 and 3 side by side. Seeds 1 and 2 finished and are
recorded here; seed 3 was still routing when this record was written.

```
FULL=<clone>/out SEEDS="1 2 3" PNR_EXTRA=--timing-allow-fail flow/full.sh
```

| Resource | Used | Device | At e1c312d |
| --- | --- | --- | --- |
| TRELLIS_COMB | 55,005 | 83,640 (66 %) | 54,827 |
| TRELLIS_FF | 44,448 | 83,640 (53 %) | 44,373 |
| DP16KD | 151 | 208 | 151 |
| MULT18X18D | 112 | 156 | 112 |

Synthesis took 7 minutes. Routed Fmax in MHz, against 49.15 for core, 150.01 for the
links and 62.50 for mgmt:

| Seed | core | radio_rx | radio_tx | fh_rx | fh_tx | mgmt | SA (s) | Router1 (s) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 69.13 | 231.27 | 245.76 | 223.21 | 233.05 | 331.56 | 460 | 946 |
| 2 | 68.89 | 205.38 | 241.72 | 199.16 | 205.13 | 305.06 | 317 | 982 |

Every clock meets its constraint on both seeds, the worst setup slack being 5.83 ns on
core and 1.65 ns on the links (fh_rx, seed 2). nextpnr reported no hold violation, and
`flow/crossing_check.py` found every data crossing within one destination period (9
clock pairs, 0 failures on each seed). Seed 1, the committed seed, now routes in 16
minutes instead of 61. Its worst core path runs from the downlink BF number in timing and
control to the commit flag:

```
Info: Max frequency for clock     '$glbnet$clk_core': 69.13 MHz (PASS at 49.15 MHz)
Info:   clk-to-q  0.40  0.40 Source chip.timing.dl_bf_number_TRELLIS_FF_Q_14.Q
Info:      setup  0.00  14.47 Source chip.timing.dfr_commit_TRELLIS_FF_Q.DI
Info: 5.90 ns logic, 8.57 ns routing
```

`pnr_20261221_9148ae5_seed1.png` is the placement of seed 1, coloured as in the
`e1c312d` record.
