# Place and route with the crossing fixes and the counter RAM, commit d640078

`flow/full.sh` on a clean clone of commit `d640078`: the management and trace units, the
register bus copied flop to flop across the handshake (`e5399b6`), the crossing fixes of
the management and trace units and the wiring-based reset synchronizer rule (`ad845eb` to
`5b53780`), and the core event counters in LUT RAM (`d4572e5`). Seeds 1 and 2 side by
side, `--placer static`, router1, no `--timing-allow-fail`. An earlier run of commit
`e5399b6` (handshake fix only) is given for comparison. The machine also ran CI, the
netlist simulation and the unit timing runs, so the run times are upper figures.

```
SEEDS="1 2" flow/full.sh
```

| Resource | `d640078` | `e5399b6` | `9da2c19` |
| --- | --- | --- | --- |
| TRELLIS_COMB | 67,892 (81 %) | 69,494 (83 %) | 69,503 (83 %) |
| TRELLIS_FF | 50,231 (60 %) | 50,924 (61 %) | 50,625 (61 %) |
| DP16KD | 156 of 208 | 156 | 156 |
| MULT18X18D | 112 of 156 | 113 | 113 |

Routed Fmax in MHz against the constraint:

| Run | core (49.15) | sdram (98.31) | mgmt (62.50) | eth_tx (125) | RXC (125) | radio_rx (150) | radio_tx (150) | fh_rx (150) | fh_tx (150) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `d640078` seed 1 | **47.89** | 111.51 | 119.52 | 147.21 | 172.00 | 222.32 | 223.56 | 198.49 | 227.12 |
| `d640078` seed 2 | 61.83 | 102.87 | 110.57 | 129.75 | 198.69 | 199.32 | 196.50 | 181.03 | 212.27 |
| `e5399b6` seed 1 | 56.63 | 106.70 | 112.87 | 154.58 | 183.86 | 211.64 | 267.59 | 214.18 | 220.36 |
| `9da2c19` seed 2 | 53.59 | 115.47 | 106.51 | 131.79 | 141.96 | 189.25 | 214.00 | 185.80 | 186.43 |

| Run | SA placement (s) | Router1 (s) | Hold | Crossing check |
| --- | --- | --- | --- | --- |
| `d640078` seed 1 | 1,367 | 4,154 | no violation | 18 pairs, 0 failures |
| `d640078` seed 2 | 1,464 | 4,321 | no violation | 18 pairs, 0 failures |
| `e5399b6` seed 1 | 715 | 6,267 | no violation | 18 pairs, 34 failures |

Seed 2 of `d640078` meets every clock with no hold violation and a clean crossing check.
Seed 1, the committed seed, misses clk_core by 0.54 ns (47.89 MHz), so nextpnr stopped
with an error before the bitstream, and `flow/timing_report.py` and
`flow/crossing_check.py` were run by hand on its report. The 34 crossing failures of
`e5399b6` are exactly those that `ad845eb`, `38e41f0` and `5b53780` removed: none is left
at `d640078` on either seed.

## Core path of seed 1

The failing path is the register read: from the request copied into core by the handshake,
through the address decode of the register block, the read of the counter RAM and the
adder that adds a counter's pending sum, to the response flop (20.88 ns, 4.80 ns logic and
16.08 ns routing). The decode spreads over the die, from (58,2) to (98,47):

```
Info:   clk-to-q  0.40  0.40 Source chip.trace.capture.byte_address_TRELLIS_FF_Q_8.Q
Info:    routing  1.38  1.78 Net chip.access_request[35] (58,2) -> (79,2)
Info:    routing  1.55 13.10 Net chip.deframer.check_ok_..._Q[2] (89,33) -> (98,47)
Info:      setup  0.00 20.88 Source chip.register_handshake.destination_response_data_LUT4_Z_13_D_TRELLIS_FF_Q_1.DI
```

The names come from whichever net yosys kept, so the path passes through register block
logic that carries framer and deframer names. Out of context the register block runs at
104 MHz, so the miss is routing at 81 % fill. The fix is to give the register read a
second cycle (the handshake waits for `access_done`, so the protocol allows it), and it is
not yet made or routed. Seed 2's worst core path is in the deframer's aligner (16.17 ns,
12.43 ns routing).

`pnr_20261221_d640078_seed1.png` is the placement of seed 1.
