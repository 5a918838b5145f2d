# Place and route with the acquisition check on the BF after an acquisition, commit 178a15a

`flow/full.sh` on a clean clone of commit `178a15a`: the radio RX core half applies its
backlog drop also to the first BF after an acquisition (one flop more). Seeds 1 to 4 side
by side, `--placer static`, router1, no `--timing-allow-fail`, with CI, top-level cases and
out-of-context runs on the machine during synthesis and placement. The committed seed is 2
(`flow/seed`). The commits after `178a15a` change the top-level bench and documents only.

```
SEEDS="1 2 3 4" flow/full.sh
```

| Resource | `178a15a` | `1552163` |
| --- | --- | --- |
| TRELLIS_COMB | 68,975 (82 %) | 68,979 (82 %) |
| TRELLIS_FF | 50,398 (60 %) | 50,397 (60 %) |
| DP16KD | 156 of 208 | 156 |
| MULT18X18D | 112 of 156 | 112 |

Routed Fmax in MHz against the constraint:

| Seed | core (49.15) | sdram (98.31) | mgmt (62.50) | eth_tx (125) | RXC (125) | radio_rx (150) | radio_tx (150) | fh_rx (150) | fh_tx (150) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 2 (committed) | 62.13 | 102.35 | 108.62 | 125.23 | 195.62 | 186.22 | 212.00 | 185.39 | 183.52 |
| 1 | 63.26 | 111.11 | 103.20 | **124.04** | 186.88 | 184.57 | 196.31 | 180.80 | 174.34 |
| 3 | 63.94 | 112.44 | 113.25 | 142.84 | 182.28 | 208.16 | 189.93 | 204.21 | 186.81 |
| 4 | 64.80 | 118.08 | 113.91 | 139.35 | 179.34 | 176.46 | 207.81 | 175.90 | 190.26 |

| Seed | SA placement (s) | Router1 (s) | Hold | Crossing check |
| --- | --- | --- | --- | --- |
| 2 | 487 | 2,750 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 2.34 ns |
| 1 | 472 | 1,668 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 1.99 ns |
| 3 | 474 | 2,062 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 2.02 ns |
| 4 | 405 | 2,114 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 2.29 ns |

The committed seed 2 and seeds 3 and 4 meet every clock with no hold violation, and the
crossing check holds every arc within its row of the specification's crossing table, each
Gray-coded pointer within 6.67 ns. Seed 2 meets eth_tx by 0.015 ns (slack from
`flow/timing_report.py`) and sdram by 0.402 ns. Seed 1 misses eth_tx at 124.04 MHz, 0.07
ns short of 8 ns, so nextpnr stopped with an error before the bitstream, and its timing and
crossing reports were run by hand on its `report.json` (no hold violation, 0 crossing
failures). The whole run took 4,075 s.

## Paths

The eth_tx critical path has the same shape on seeds 1 and 2: from a register behind the
MAC transmitter's request synchronizer through eight LUT levels of the transmit-domain
logic, 2.02 ns of logic with 6.05 ns (seed 1) and 5.97 ns (seed 2) of routing. The eth_tx logic was not
changed, and seeds 3 and 4 place it for 139 to 143 MHz, so the figure follows the
placement (README known issue 2). On seed 2 the worst core path runs from the deframer's
verdict queue head through the queue's LUT RAM and a carry chain, 16.10 ns with 11.12 ns
of routing, and the worst sdram path through the trace unit's read-space carry chain, 9.77
ns with 6.04 ns of routing; neither is in logic that this change touched.

`pnr_20261222_178a15a_seed2.png` is the placement of seed 2.
