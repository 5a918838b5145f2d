# Place and route with the RX backlog, read-schedule and launch-offset repairs, commit 1552163

`flow/full.sh` on a clean clone of commit `1552163`: the radio RX core half drops a BF
read behind a FIFO backlog until the uplink acquires (`06b114d`), the uplink read schedule
starts at once when a lost link gives up the phase it waits for (`c4cdf26`), and
`LAUNCH_OFFSET` clamps at 30 (`9d17195`). Seeds 1 to 4 side by side, `--placer static`,
router1, no `--timing-allow-fail`, with CI, top-level cases and out-of-context runs on the
machine during placement. The committed seed is 2 (`flow/seed`).

```
SEEDS="1 2 3 4" flow/full.sh
```

| Resource | `1552163` | `d768420` |
| --- | --- | --- |
| TRELLIS_COMB | 68,979 (82 %) | 69,040 (83 %) |
| TRELLIS_FF | 50,397 (60 %) | 50,395 (60 %) |
| DP16KD | 156 of 208 | 156 |
| MULT18X18D | 112 of 156 | 112 |

Routed Fmax in MHz against the constraint:

| Seed | core (49.15) | sdram (98.31) | mgmt (62.50) | eth_tx (125) | RXC (125) | radio_rx (150) | radio_tx (150) | fh_rx (150) | fh_tx (150) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 2 (committed) | 62.89 | 101.64 | 115.41 | 136.39 | 180.21 | 184.77 | 218.87 | 203.50 | 211.06 |
| 1 | 61.61 | 108.66 | 108.72 | **124.13** | 192.83 | 193.54 | 216.08 | 177.56 | 195.92 |
| 3 | 61.31 | 102.35 | 108.31 | 152.49 | 190.77 | 186.08 | 210.17 | 178.64 | 208.42 |
| 4 | 63.80 | 102.84 | 108.66 | 132.14 | 193.12 | 181.98 | 217.49 | 209.25 | 198.29 |

| Seed | SA placement (s) | Router1 (s) | Hold | Crossing check |
| --- | --- | --- | --- | --- |
| 2 | 337 | 1,682 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 2.33 ns |
| 1 | 377 | 3,153 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 2.25 ns |
| 3 | 393 | 1,417 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 1.93 ns |
| 4 | 438 | 2,402 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 2.22 ns |

The committed seed 2 and seeds 3 and 4 meet every clock with no hold violation, and the
crossing check holds every arc within its row of the specification's crossing table, each
Gray-coded pointer within 6.67 ns. Seed 1 routed in 3,153 s this time, but misses eth_tx at
124.13 MHz, 0.06 ns short of 8 ns. nextpnr therefore stopped with an error before the
bitstream, and its timing and crossing reports were run by hand on its `report.json`
(no hold violation, 0 crossing failures).

## Paths

Seed 1's eth_tx path has eight LUT levels in the management MAC's transmit domain, 1.84 ns
of logic and 6.22 ns of routing, with one hop of 2.31 ns from column 95 to column 65. The
same RTL placed on seeds 2 to 4 gives 132 to 152 MHz, and the eth_tx logic was not changed
by these repairs, so the miss comes from where that seed put the MAC. On seed 2 the worst
core path runs from the downlink BF counter (`dl_bf_number`) through a carry chain, 15.90
ns with 9.87 ns of routing; it is not in logic that these repairs touched.

## Superseded run

The same flow on `3fb97ab`, the backlog repair with the first version of the read-schedule
repair, was stopped once the final version was written. Seeds 1, 2 and 4 had finished and
met every clock with no hold violation and 0 crossing failures (core 62.29, 64.31 and 60.51
MHz, eth_tx 160.93, 137.36 and 157.80 MHz); seeds 3 and 5 were still routing.

`pnr_20261222_1552163_seed2.png` is the placement of seed 2.
