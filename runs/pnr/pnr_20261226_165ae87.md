# Place and route with the fronthaul RX alignment bound on words outside frames, commit 165ae87

`flow/full.sh` on a clean clone of commit `165ae87`, whose only RTL change against
`f4dde03` is the fronthaul RX link half's alignment monitor: the 4,096-word bound without
a position-0 idle counts only words outside frames. Seeds 1 to 4 side by side,
`--placer static`, router1, no `--timing-allow-fail`, with out-of-context runs and
top-level cases on the machine during synthesis and placement. The committed seed is 2
(`flow/seed`). The commits after `165ae87` change benches, cases, CI lists, run records
and documents only.

```
SEEDS="1 2 3 4" flow/full.sh
```

| Resource | `165ae87` | `f4dde03` |
| --- | --- | --- |
| TRELLIS_COMB | 69,018 (82 %) | 69,022 (83 %) |
| TRELLIS_FF | 50,457 (60 %) | 50,457 (60 %) |
| DP16KD | 156 of 208 | 156 |
| MULT18X18D | 112 of 156 | 112 |

Routed Fmax in MHz against the constraint:

| Seed | core (49.15) | sdram (98.31) | mgmt (62.50) | eth_tx (125) | RXC (125) | radio_rx (150) | radio_tx (150) | fh_rx (150) | fh_tx (150) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 2 (committed) | 57.76 | 109.64 | 113.11 | 139.39 | 185.25 | 185.49 | 212.04 | 198.45 | 193.24 |
| 1 | 63.02 | 104.10 | 106.02 | 136.93 | 188.86 | 179.89 | 225.23 | 167.87 | 202.31 |
| 3 | 60.38 | **95.27** | 105.84 | 151.49 | 158.05 | 181.52 | 216.03 | 184.43 | 209.82 |
| 4 | 63.63 | 108.48 | 109.31 | 141.02 | 200.56 | 202.27 | 204.12 | 174.25 | 216.26 |

| Seed | SA placement (s) | Router1 (s) | Hold | Crossing check |
| --- | --- | --- | --- | --- |
| 2 | 408 | 3,326 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 2.01 ns |
| 1 | 470 | 3,023 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 1.95 ns |
| 3 | 389 | 1,485 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 1.85 ns |
| 4 | 581 | 2,742 | no violation | 356 arcs on 18 pairs, 0 failures, worst Gray-coded 2.31 ns |

Seeds 1, 2 and 4 meet every clock with no hold violation reported after routing, and the
crossing check holds every arc within its row of the specification's crossing table,
each Gray-coded pointer within 6.67 ns. On the committed seed 2 the smallest margins are
eth_tx (0.826 ns) and sdram (1.051 ns). Seed 3 misses the sdram clock by 0.325 ns:

```
$glbnet$clk_sdram                               95.27      98.31    -0.325
hold: no violation reported after routing
timing: FAIL on $glbnet$clk_sdram
```

nextpnr exits with an error there, so `flow/pnr.sh` stops before its reports, and
`flow/timing_report.py` and `flow/crossing_check.py` were run by hand on that seed's
`report.json`. The whole run took 4,377 s.

## Paths

On seeds 1, 2 and 3 the worst sdram path is the same: from the SDRAM controller's command
state through the word-take logic and the trace FIFO's pop to its read pointer, nine
LUT levels with 2.38 ns of logic and 6.75 ns (seed 2), 7.23 ns (seed 1) and 8.12 ns
(seed 3) of routing. On seed 3 the pop net alone crosses from (40,14) to (68,19) in
1.96 ns. On seed 4 the worst sdram path is the trace unit's read-space carry chain
(3.73 ns of logic, 5.49 ns of routing), as on seed 2 at `f4dde03`. Neither touches the
fronthaul RX link, whose logic changed by 6 LUTs out of context
(`runs/ooc/ooc_fh_rx_20261226_165ae87.md`), so the sdram figure follows the placement,
as it did at `f4dde03`, where seed 3 had the smallest sdram margin of 0.652 ns. The
trace unit was not changed here (README known issue 19).

On seeds 2 to 4 the fh_rx clock's worst path starts at the link half's counter position
or all-ones flag and runs through the idle-word decode, which the changed monitor shares
with the framing state, to a flop of that logic, with 1.48 ns of logic and 3.56 to
4.26 ns of routing. The netlist names do not tell which count or state flop it ends at. On seed 1 it is the RX FIFO's
write-accept loop (1.29 ns of logic, 4.66 ns of routing). The fh_rx clock reaches 167.87
to 198.45 MHz, against 167.50 to 217.39 MHz on the same seeds at `f4dde03`, so it keeps
at least 0.709 ns of margin.

`pnr_20261226_165ae87_seed2.png` is the placement of seed 2.
