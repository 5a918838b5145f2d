# First full place and route (exploratory, working tree)

This first run of the whole design was made on the working tree at about commit `62489d5`
(15:39), while the chip top was still being finished. Its netlist is therefore not a
committed state, and the synthesis used `--allow-use-before-declare` for one declaration
that the chip top later fixed. It is kept because it decided the next fixes. The run of a
committed state is `pnr_20261220_cf52bc2.md`.

```
SLANG_FLAGS=--allow-use-before-declare OUT=build/synth_trial flow/synth.sh
SEED=2 SYNTH=build/synth_trial OUT=build/pnr_trial/seed2 PNR_EXTRA=--timing-allow-fail flow/pnr.sh
```

nextpnr-ecp5 0.11.1, `--placer static`, the edge floorplan on, router1,
`--timing-allow-fail` (timing was not expected to close). Seed 1 of the same netlist was
stopped during routing once seed 2 had finished.

| Resource | Used | Device | Estimate in the requirements |
| --- | --- | --- | --- |
| TRELLIS_COMB (LUT4, carry and LUT-RAM halves) | 79,037 | 83,640 (94 %) | 52,400 LUTs |
| TRELLIS_FF | 54,616 | 83,640 (65 %) | |
| DP16KD | 148 | 208 (71 %) | 152 |
| MULT18X18D | 104 | 156 (66 %) | 112 |
| TRELLIS_IO | 117 ports | 365 | about 150 pins |

| Clock | Fmax (MHz) | Target (MHz) | |
| --- | --- | --- | --- |
| core | 37.16 | 49.15 | FAIL |
| radio_tx | 161.66 | 150.01 | pass |
| radio_rx | 188.86 | 150.01 | pass |
| fh_tx | 234.80 | 150.01 | pass |
| fh_rx | 232.45 | 150.01 | pass |
| mgmt | 362.45 | 62.50 | pass |

Synthesis took 12 minutes, placement about 30 (the SA refinement 1,056 s) and routing
about 70 minutes. All nine clock-to-clock crossings were within one destination period
(`flow/crossing_check.py`). The log shows no hold violation. nextpnr prints hold paths only
when they fail, which was not known when this record was first written.

```
Warning: Max frequency for clock     '$glbnet$clk_core': 37.16 MHz (FAIL at 49.15 MHz)
Info:   clk-to-q  0.40  0.40 Source chip.timing.dl_bf_start_..._TRELLIS_FF_Q.Q
Info:      logic  0.35  1.57 Source chip.timing.dl_bf_start_..._CCU2C_COUT$CCU2_COMB0.FCO
```

The core path ran through the downlink acquisition arithmetic of timing and control,
which out of context reached only 35.8 MHz. It was pipelined by three cycles and its
eight-step loop replaced by one add and a shift (commit `4056921`, 76.6 MHz out of
context). The radio TX link half, at 161.66 MHz here, was later restructured as well
(commit `54f19f7`). Router1 needed 70 minutes on this congested netlist, so the next run
used router2.
