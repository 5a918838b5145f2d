# Place and route with the acquisition repairs, commit f4dde03

`flow/full.sh` on a clean clone of commit `f4dde03`: the radio RX bridge carries a 39-bit
FIFO entry with a flag for a marker sent back to back and no longer drops the first BF
after an acquisition, the deframer loads its SFD schedule on the timing's acquisition
pulse, and the core timing carries the acquiring frame's SFD window and BF number and sets
its playing state at the launch of an acquiring symbol-start window. Seeds 1 to 4 side by
side, `--placer static`, router1, no `--timing-allow-fail`, with top-level cases and four
out-of-context runs on the machine during synthesis and placement. The committed seed is 2
(`flow/seed`). The commits after `f4dde03` change the top-level bench, its cases, the CI
lists and documents only.

```
SEEDS="1 2 3 4" flow/full.sh
```

| Resource | `f4dde03` | `178a15a` |
| --- | --- | --- |
| TRELLIS_COMB | 69,022 (83 %) | 68,975 (82 %) |
| TRELLIS_FF | 50,457 (60 %) | 50,398 (60 %) |
| DP16KD | 156 of 208 | 156 |
| MULT18X18D | 112 of 156 | 112 |

Routed Fmax in MHz against the constraint:

| Seed | core (49.15) | sdram (98.31) | mgmt (62.50) | eth_tx (125) | RXC (125) | radio_rx (150) | radio_tx (150) | fh_rx (150) | fh_tx (150) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 2 (committed) | 59.99 | 110.12 | 105.86 | 169.64 | 144.74 | 202.39 | 221.88 | 192.53 | 224.82 |
| 1 | 59.84 | 112.08 | 114.23 | 137.76 | 165.98 | 177.34 | 212.22 | 175.16 | 214.64 |
| 3 | 62.63 | 105.04 | 107.34 | 166.81 | 151.77 | 170.13 | 231.05 | 217.39 | 209.95 |
| 4 | 59.44 | 105.61 | 116.18 | 148.13 | 146.95 | 205.09 | 224.87 | 167.50 | 209.03 |

| Seed | SA placement (s) | Router1 (s) | Hold | Crossing check |
| --- | --- | --- | --- | --- |
| 2 | 362 | 2,713 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 2.00 ns |
| 1 | 317 | 1,205 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 2.29 ns |
| 3 | 379 | 1,578 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 2.03 ns |
| 4 | 303 | 3,073 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 1.99 ns |

All four seeds meet every clock with no hold violation reported after routing, and the
crossing check holds every arc within its row of the specification's crossing table, each
Gray-coded pointer within 6.67 ns. nextpnr wrote a bitstream on every seed. The smallest
margins are sdram on seed 3 (0.652 ns), fh_rx on seed 4 (0.696 ns) and eth_tx on seed 1
(0.741 ns); on the committed seed 2 the smallest is sdram at 1.091 ns. The whole run took
3,840 s.

## Paths

On seeds 1 and 2 the worst core path runs from the deframer's verdict queue head, 4.96 ns
of logic with 11.75 ns (seed 1) and 11.71 ns (seed 2) of routing, as at `178a15a`; the
deframer's schedule logic that this change touched is not on it. On seed 2 the worst sdram
path runs through the trace unit's read-space carry chain, 3.69 ns of logic and 5.39 ns of
routing. The eth_tx logic was not changed; it reached 124.04 MHz on seed 1 of `178a15a`
and 137.76 MHz on seed 1 here, so that figure follows the placement (README known issue
2). The paths of seeds 3 and 4 were not read.

`pnr_20261222_f4dde03_seed2.png` is the placement of seed 2.
