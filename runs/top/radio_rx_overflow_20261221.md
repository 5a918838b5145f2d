# Radio RX overflow: dropped BFs read as discard BFs

The case `radio_rx_overflow` runs the radio RX link clock 25 % fast for BFs 100 to 103
while the markers keep the reference schedule. Each of those BFs loses one entry to the
full radio RX FIFO (review row RX-1). All runs below are Verilator 5.046 at the chip
level, on the RTL of branch commit `652b48d` (the bridge and timing change) unless they
name `main` (commit `c83f6d7`).

## Cause

The link half skipped the rest of a BF that lost an entry and sent the abort with the next
marker, so the core half cut the BF only when that marker crossed, 124 to 126 cycles
after the BF's first beat. By then the BF had written about 70 of its 128 beats into the
sample buffer, and the uplink timing had already counted its first beat as a good BF.
Nothing told the timing of the drop, so the engines read the BF two cycles later as a
normal BF, from those beats and from stale samples of the BF two earlier. The rate
controller then carried the wrong bit counts on into symbol 1.

## Fix

- The link half sends the abort in an error entry of its own as soon as the FIFO has
  room. The core half reads it right after the last entry that the BF kept, and raises
  `ul_bf_drop` if the BF sent its first beat.
- A cut waits for the BF before to finish its beats, so a complete BF is never dropped
  with the one after it.
- The uplink timing reads the dropped BF and every BF to the next symbol start as
  discard BFs, on the same counter and without a slip. The engines and the rate
  controller restart at that symbol start, which the model already does for any
  discard BF. A new model test shows that the output from there equals a run that
  starts at that symbol.

## Before and after

`radio_rx_overflow` with `+continue_on_error`, so that every error is counted:

| | `main` | fix |
| --- | --- | --- |
| `RADIO_RX_OVERFLOW`, `RADIO_RX_BF_DROP`, alarm bit 3 | 4, 4, set | 4, 4, set |
| Windows 50 to 137 (BF 100 to the symbol start 276) | 88 not discard windows | 88 discard windows |
| Frames compared with the model from BF 276 (62 frames) | 62 differ, 58 in length and 4 in bytes | all equal |
| Radio TX BFs after the loopback, from BF 19476 | 124 with wrong words | all equal |
| `SMOOTH_OVERFLOW` at the end | engines 4 to 7 read 1, model 0 | equal |
| `UL_LATENCY_LAST` against the pins | 0 errors | 31 errors, discard windows only |
| Errors | 278 | 31 |

The drop now reaches the timing 56 to 61 cycles before the read of its BF:

```
284861245578 CORE first beat bf=19300
286224364062 CORE read kind=2 abort=1 dropped=1 loading=1 queued=1 beat=68 cut=1
286244709114 CORE ul_bf_drop
287485757286 TIMING read bf=19300 discard=1
```

With the abort left on the next marker (the link-half change undone in a copy), the drop
of BF 19300 came 4 cycles before its read. The case still passed its discard checks, but
the radio link bench now fails on it (drop 28 to 46 cycles after the last beat against
the bound of 8).

## Link speed sweep

The same case with other `fast_ppb` values, with a bind file (not committed) that
printed the core half's entries, `ul_bf_drop` and each read start:

| Link fast by | BFs that overflow | Drop after the first beat | Drop ahead of the read |
| --- | --- | --- | --- |
| 5 %, 5.5 % | none | | |
| 6 % | 3 | 124 to 125 cycles | 5 cycles |
| 6.3 %, 6.6 % | 4 | 124 to 125 | 5 |
| 7 % | 4 | 121 to 122 | 8 |
| 8 % | 4 | 118 to 119 | 11 |
| 9 % | 4 | 112 to 113 | 17 |
| 10 % | 4 | 105 to 109 | 21 to 24 |
| 15 % | 4 | 90 to 96 | 34 to 39 |
| 25 % | 4 | 68 to 74 | 56 to 61 |

Every dropped BF was read as a discard BF, and every run was bit-exact from the symbol
start. The only errors left were the latency ones below (29 to 33 per run).

## What still fails

`UL_LATENCY_LAST` reads 465 on discard windows while the pins show 469.0 to 469.3, just
over the bench's tolerance of 4 cycles. The frame start entry of a discard frame reaches
the fronthaul TX pins about 21 cycles after it is written, against 16.5 for a full frame,
and the fixed `UL_CROSSING_DELAY` of 24 does not follow it. `radio_rx_errors` and
`radio_rx_slip` fail with the same error on `main` and on the fix, the first at
BF 19310 and the second at BF 19418. With `UL_CROSSING_DELAY` at 25 in a copy of the
fix, `radio_rx_overflow` passed, but that value was not checked against the other cases
or the launch offsets, so it is not taken. The case therefore stays a known miss.

## Other runs on the fix

| Check | Result |
| --- | --- |
| `tb/top/run.sh` `short`, `radio_clock_stop`, `radio_rx_error_words`, `radio_restart`, `domain_resets` | pass |
| `tb/top/run.sh` `radio_rx_errors`, `radio_rx_slip` | fail on `UL_LATENCY_LAST`, as on `main` |
| `tb/unit/link/run.sh` (seeds 1 and 2) | pass |
| `tb/unit/core/run.sh` (12 benches) | pass |
| `tb/unit/compressor/run.sh` | pass |
| `model/tests/test_model_uplink.py` | 33 passed |
| `tools/lint.sh` | clean, 53 files |

## After the latency register change

With the uplink latency register measured to the start word that the TX link half sends
(review row L-2), the case passes at commit `42300b9`: `tb/top/run.sh radio_rx_overflow` at chip
level, uplink 464.0 to 469.3 cycles at the pins over 200 frames, `UL_LATENCY_LAST` less the
pins -1.28 to -0.02 cycles. It is no longer listed in `tests/known_misses.txt`.
