# Top-level cases for an early BF right after an uplink acquisition

The directed cases `ul_acquire_early5` to `ul_acquire_early8` and `ul_slip_acquire_early`
check that the BF after an uplink acquisition, when it comes up to 8 cycles early against
the BF that acquired, waits in the radio RX FIFO and starts writing on its predicted cycle
(specification, Uplink timing). Runs are Verilator 5.046 with one shared build per level,
with the bench and cases of this change. "Old" is the RTL of `b9d36c3`, "repaired" the RTL
of `f4dde03` (unchanged in `56c71d3`), copied into a scratch tree with the same bench.

## Cases

All five cases run nominal link clocks at ratio 2, with the 64 AxC step offsets drawn from
-4 to 3 by Python's `random.Random(2330)`, lane rotation and skew as in
`radio_rx_back_to_back`, and six lead-in BFs (`lead_in` 6). The radio therefore sends its
first BF, 1910, after the training idles, and the case starts at BF 1916.

| Case | Radio BF timing (`radio_early`) | Scenario and expected counts |
| --- | --- | --- |
| `ul_acquire_early5` to `8` | from BF 1911 (index -5) on, 5, 6, 7 or 8 cycles early | `radio_rx_early`: no overflow, drop or slip, `ALARM` 0, 64 BFs and 32 frames bit-exact, high-water marks within bounds |
| `ul_slip_acquire_early` | on time to BF 2193, BF 2194 (index 278) 30 cycles late, from BF 2195 on 22 cycles late | `radio_rx_resync`: one slip, no drop, the window of BF 2194 a discard window, bit-exact from the symbol start at BF 2196 to BF 2471 (556 BFs), so the whole symbol to BF 2469 and the next symbol start |

Each case also lists the BFs that must acquire the uplink (`ul_acquire_at`): BF 1910 alone
in the first four, BF 1910 and then BF 2194 in the last. The bench reads the acquisitions
from the core timing (`probe_ul_acquired`, `probe_ul_bf_number`) and compares the list at
the end. Because BF 1910 is the first BF the radio sends, its acquisition shows that the
first marker after alignment acquires.

`UL_LATENCY` leaves out the wait of an early BF in the FIFO (README known issue 16). In
the first four cases every case BF waits, so `ul_fifo_wait` gives the step as the amount
by which `UL_LATENCY_MIN` may read below the pins, besides the 2-cycle tolerance.
`ul_slip_acquire_early` compares `UL_LATENCY_LAST` with the pins only up to the frame of BF
2192 (`latency_until` 278), before its BFs start to wait.

At the pins the steps come out on the link word grid (0.33 core cycles). Measured from the
marker times in a scratch build, BF 1911 is 4.79, 5.78, 7.09 and 8.07 cycles ahead of
BF 1910's schedule, and BF 2194 is 29.94 cycles late, with BF 2195 8.07 cycles ahead of
its schedule.

## Cause on the old RTL

A scratch build of the old RTL with `$display` lines at the marker reads of the radio RX
core half showed the marker of BF 1911 read with 5, 6, 7 and 8 entries in the FIFO for
the four steps, and the marker of BF 2195 with 8 entries. The core half drops the first
BF after an acquisition whose marker it reads with more than three entries, so these BFs
were dropped, never started writing and slipped the uplink, which acquired again on the
next marker.

## Results

| Case | Old RTL, chip | Repaired RTL, chip |
| --- | --- | --- |
| `ul_acquire_early5` | fails, 6 errors | passes, `RADIO_RX_FIFO_HIGH` 13 |
| `ul_acquire_early6` | fails, 6 errors | passes, `RADIO_RX_FIFO_HIGH` 14 |
| `ul_acquire_early7` | fails, 6 errors | passes, `RADIO_RX_FIFO_HIGH` 15 |
| `ul_acquire_early8` | fails, 6 errors | passes, `RADIO_RX_FIFO_HIGH` 15 |
| `ul_slip_acquire_early` | fails at the time-out, 294 errors | passes |

The four early cases fail the same way on the old RTL (figures of `ul_acquire_early6`):

```
[14648.4 ns] uplink acquired on BF 1910, 0 BFs sent
[19734.7 ns] uplink acquired on BF 1912, 2 BFs sent
[40508.0 ns] ERROR RADIO_RX_BF_DROP after the early BFs reads 1, expected 0
[40732.0 ns] ERROR RADIO_RX_BF_SLIP after the early BFs reads 1, expected 0
[40956.0 ns] ERROR ALARM after the early BFs reads 8, expected 0
[217430.0 ns] ERROR uplink acquired on BFs 1910 1912, expected on BFs 1910
```

The data stays bit-exact there, because the uplink acquires again before the first symbol
start at BF 1920. On the repaired RTL only BF 1910 acquires, and the latency at the pins
is 469.2 to 473.8 cycles for the 5-cycle step and 472.2 to 476.8 for the 8-cycle step.

`ul_slip_acquire_early` on the old RTL:

| Figure | Old RTL | Repaired RTL |
| --- | --- | --- |
| Acquisitions | BF 1910, 2194, 2196 | BF 1910, 2194 |
| `RADIO_RX_BF_SLIP` | 2 | 1 |
| `RADIO_RX_BF_DROP` | 1 (scratch build, see below) | 0 |
| `MISSING_WINDOW` | 1 (the window of BF 2196) | 0 |
| Discard windows after the case start | 137, BF 2194 and BFs 2198 to 2468 | 1, BF 2194 |
| Uplink frames compared | 139 of 278 | 278 of 278 |
| Radio TX BFs muted, lead-in included | 296 | 22 |
| `RADIO_RX_FIFO_HIGH` | 10 | 15 |
| `UL_LATENCY_LAST` less the pins | -0.91 to -0.32 (139 reads) | -0.91 to -0.32 (139 reads) |

On the old RTL the frame of BF 2196 never comes, so the fronthaul peer keeps waiting for
it and the case ends at the time-out. Every frame from BF 2198 to BF 2468 is a discard
window, and the peer reports the frames from the next symbol start, BF 2470 on, as not
discard during its hold. The scenario reads `RADIO_RX_BF_DROP` only at the symbol start,
which it never reaches, so the drop count comes from the scratch build above.

At chip level each early case simulates in 3 s (4 s with its vectors), and
`ul_slip_acquire_early` in 19 s (25 s), four runs at once.

## FPGA level

At FPGA level the five cases fail on the old RTL with the same acquisitions and counts,
and pass on the repaired RTL with the same `RADIO_RX_FIFO_HIGH`. The early cases take 22
to 26 s and `ul_slip_acquire_early` 127 to 140 s, four runs at once.

## Checks seen to fail

| Check | Bad input | Result |
| --- | --- | --- |
| `ul_acquire_at` | old RTL; and `ul_acquire_early6` expecting BF 1911 on the repaired RTL | `uplink acquired on BFs 1910 1912, expected on BFs 1910`; `uplink acquired on BFs 1910, expected on BFs 1911` |
| `UL_LATENCY_MIN` with `ul_fifo_wait` | `ul_acquire_early6` on the repaired RTL without the knob, and with 4 | `UL_LATENCY_MIN 464 and MAX 468 against 470.2 to 474.8 at the pins` both times |
| `latency_until` in `radio_rx_resync` | `ul_slip_acquire_early` without it, repaired RTL | 138 errors from `UL_LATENCY_LAST 464 for BF 2196, pins show 472.2` on |
| Frames compared before the hold | `ul_slip_acquire_early` with `resume_index` 278, repaired RTL | `140 frames compared before the hold, expected 139` |

The last check used to be made after `fault_index` + 8, when the hold of
`ul_slip_acquire_early` (one window) is already over, and failed on the repaired RTL with
141 frames against 139. The bench now takes the count as the hold begins.

## Existing cases on this bench

| Case | Old RTL, chip | Repaired RTL, chip |
| --- | --- | --- |
| `radio_rx_early` | pass | pass |
| `radio_rx_early20`, `radio_rx_early60` | pass | pass |
| `radio_rx_overflow_backlog` | pass, `RADIO_RX_FIFO_HIGH` 10 | pass |
| `radio_rx_back_to_back` | pass, `RADIO_RX_FIFO_HIGH` 10, `UL_LATENCY_LAST` 0.32 to 1.24 below the pins over 126 reads | fails with the case file of `b9d36c3`, passes with that of `56c71d3` |
| `radio_rx_resync_odd`, `radio_rx_resync_odd4`, `radio_rx_resync_even` | pass | pass |

At FPGA level `radio_rx_early`, `radio_rx_early60`, `radio_rx_overflow_backlog` and
`radio_rx_back_to_back` pass on the old RTL. `radio_rx_back_to_back` with the case file of
`b9d36c3` fails on the repaired RTL with `RADIO_RX_BF_DROP` 3 against 2, `RADIO_RX_BF_SLIP`
1 against 2 and `MISSING_WINDOW` 0 against 1, with the bench of `b9d36c3` as well, so the
new counts come from the RTL and `56c71d3` records them.

## Not run

We did not run the other directed cases on this bench, nor any case at FPGA level on the
repaired RTL other than the five new ones. Steps between the whole cycles and steps
beyond 8 cycles right after an acquisition were not tried.
