# First place and route with the management and trace units, commit 9da2c19

`flow/full.sh` on a clean clone of commit `9da2c19`, the first commit with the management
unit and the trace unit connected and the register bus no longer tied off in the FPGA
top. Seeds 1 and 2 side by side, `--placer static`, router1, no `--timing-allow-fail`.
The machine ran many simulations at the same time (load average 25 to 45 on 15 cores), so
the run times are upper figures.

```
SEEDS="1 2" flow/full.sh
```

| Resource | Used | Device | At `9148ae5` (bus tied off, no mgmt or trace) |
| --- | --- | --- | --- |
| TRELLIS_COMB | 69,503 | 83,640 (83 %) | 55,005 |
| TRELLIS_FF | 50,625 | 83,640 (61 %) | 44,448 |
| DP16KD | 156 | 208 | 151 |
| MULT18X18D | 113 | 156 | 112 |

Out of context, the core register block takes 5,114 logic cells, which the tied-off bus
had let synthesis remove, the management unit 2,370 and the trace unit 3,111. At
83 % the static placer cannot reach its 70 % spreading target, and router1 needed
7,456 s on seed 2. Seed 1 still had about 47,000 overused arcs after 72 minutes of
routing and was stopped. A trial of router2 on seed 1 still had 19,000 overused wires
after 14 iterations and was stopped too, as was a heap placement of seed 1 (wire length
941,000 against 660,000 for static).

Seed 2 met every clock (MHz):

| core | sdram | mgmt | eth_tx | eth_rx (RXC) | radio_rx | radio_tx | fh_rx | fh_tx |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 53.59 / 49.15 | 115.47 / 98.31 | 106.51 / 62.50 | 131.79 / 125.00 | 141.96 / 125.00 | 189.25 / 150.01 | 214.00 / 150.01 | 185.80 / 150.01 | 186.43 / 150.01 |

nextpnr reported no hold violation. The worst core path now runs through routing
across the device (4.92 ns logic, 13.74 ns routing):

```
Info:   clk-to-q  0.40  0.40 Source chip.deframer.verdict_head_TRELLIS_FF_Q_1.Q
Info:    routing  3.36  3.75 Net chip.deframer.verdict_head[1] (121,87) -> (65,78)
Info:      setup  0.00  18.66 Source chip.deframer.last_sequence_TRELLIS_FF_Q_9.CE
```

## Crossing check

`flow/crossing_check.py` failed with 1,642 findings on 18 clock pairs:

| Findings | Kind | Cause | Fix |
| --- | --- | --- | --- |
| 1,540 mgmt to core, 64 core to mgmt | combinational crossing | the register bus handshake let core logic read the request held in mgmt flops, and mgmt logic the response held in core flops | `e5399b6`: both are copied into a flop of the receiving domain every cycle |
| 20 RXC to mgmt | combinational crossing | the engine picked a slot length with a mux on eth_rx flops | `ad845eb`: both lengths copied every mgmt cycle |
| 1 mgmt to RXC, 1 sdram to mgmt, 1 core to sdram | combinational crossing | a decoded port MAC valid flag, an inverter before the SDRAM reset-state synchronizer, the trace busy flag formed from two flops | `ad845eb`, `38e41f0`: each leaves a flop |
| 10 reset arcs | not a reset synchronizer by name | routed flop names come from whichever net yosys keeps, so the project's reset synchronizers failed the name rule | `5b53780`: stages recognized by their wiring, with tests |
| 1 | no bound for RXC | missing clock | `5b53780`: 8.0 ns |

`runs/ooc/crossings_20261221_5b53780.md` shows both units clean out of context after
these fixes. The logic cells also fell by about 1,650 when the event counters of the core
register block moved to LUT RAM (`runs/ooc/ooc_core_regs_20261221_4500263.md`).

`pnr_20261221_9da2c19_seed2.png` is the placement of seed 2.
