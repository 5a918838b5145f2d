# Existing top-level cases on the acquisition repairs of f4dde03

Commit `f4dde03` changes the uplink acquisition, the deframer's SFD window at a downlink
acquisition and the downlink playing state. This record gives the existing cases whose
expected values or status changed with it. The new cases are recorded in
`runs/top/ul_acquire_early_20261222.md` and `runs/top/dl_acquire_header_20261222.md`.
Runs are Verilator 5.046 at chip level with one shared build.

## radio_rx_back_to_back

The radio RX link half now flags a marker that comes less than three link words after the
BF before, and until the uplink is acquired the core half drops such a BF. The check that
dropped the first BF after an acquisition when its marker was read behind a backlog is
gone. A scratch build of `f4dde03` with `$display` lines at the marker reads of the core
half and at the uplink slips and acquisitions gave:

| BF | FIFO entries at the marker read | Flag | Outcome on `f4dde03` | Outcome on `178a15a` |
| --- | --- | --- | --- | --- |
| 1936 to 1959 | 4 or 5 | no | 4 cycles early, held | the same |
| 1960, 1961 | 14, 24 | yes | held (uplink acquired) | the same |
| 1962 | - | - | marker lost to the full FIFO, uplink slip | the same |
| 1963 | 1 | yes | dropped (not acquired, sent back to back) | taken, no acquisition |
| 1964 | 2 | yes | dropped (sent back to back) | dropped for the backlog |
| 1965 | 2 | yes | dropped (sent back to back) | acquires, 5 cycles late |
| 1966 | 2 | no | acquires | dropped by the first-BF check, second slip |
| 1967 | 1 | no | on time | acquires |

The case therefore now expects one uplink slip (was two), three BF drops (was two) and no
skipped window played while the downlink plays (was one). The case still skips one window
at the phase change, and the downlink slip from the 87-cycle step comes 15 us after the
acquisition; `MISSING_WINDOW` reads 0, so the skipped window's playout point came while
the downlink was not playing. Its cycle was not traced.

| Figure | `f4dde03` | `178a15a` (`runs/top/radio_rx_back_to_back_20261222.md`) |
| --- | --- | --- |
| `RADIO_RX_BF_SLIP`, `RADIO_RX_BF_DROP` | 1, 3 | 2, 2 |
| `RADIO_RX_FIFO_HIGH` from BF 2206 | 10 | 10 |
| `UL_LATENCY_LAST` less the pins | -1.25 to -0.34 (127 reads) | -1.24 to -0.32 (126 reads) |
| Result | passes, 11 s | passes |

With the flag tied low in a scratch copy of `f4dde03` (`marker_close <= 1'b0` in the link
half), BF 1965 acquires 5 cycles late and the case fails with 130 errors:

```
[773532.0 ns] ERROR RADIO_RX_BF_DROP at the symbol start reads 1, expected 3
[801676.0 ns] ERROR RADIO_RX_FIFO_HIGH reads 13 after the acquisition, expected 1 to 11
latency registers less the pins: UL_LATENCY_LAST -6.15 to -5.24 (127 reads), DL_LATENCY_LAST -1.76 to -0.43 (11 reads)
```

together with 127 `UL_LATENCY_LAST` errors from `UL_LATENCY_LAST 468 for BF 1968, pins show
473.8` on.

## dl_play_acquire_symbol and dl_play_start

The core timing now also sets its playing state at the launch of the acquiring window when
that window is a symbol start. `dl_play_acquire_symbol` (the downlink acquires on the window
of BF 19200, the window of BF 19202 is lost) passes on `f4dde03`, with `MISSING_WINDOW` 1,
BF 19200 played bit-exactly and BFs 19202 to 19475 muted as the model gives. On `b9d36c3`
it read 0 (`runs/top/dl_play_start_20261222.md`), and it is no longer a known miss.
`dl_play_start`, which checks that no window before the downlink plays is counted, passes
on `f4dde03` as on `b9d36c3`.

## Not run

The FPGA-level figures of these cases are in the FPGA-level record of this change.
