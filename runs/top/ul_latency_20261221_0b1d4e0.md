# Uplink latency register against the pins, commit 0b1d4e0

On commit `c83f6d7` the top-level cases `radio_rx_errors` and `radio_rx_slip` failed on
the uplink latency register:

```
[320540.0 ns] ERROR UL_LATENCY_LAST 465 for BF 19310, pins show 469.0
latency at the pins: uplink 464.0 to 469.0 (56 frames), downlink 554.0 to 554.7 (53 windows)
TESTBENCH FAILED: radio_rx_errors, 1 errors
```

The frames that failed were the discard-window frames after a bad marker. The register
counted from `ul_marker` to the write of the frame's start entry into the fronthaul TX
FIFO, but the TX link half starts a frame only when 12 entries or the whole frame are
queued. Probes on the TX bridge showed the link half seeing the twelfth entry of a full
frame about 14.5 core cycles after the start entry was written, and the last entry of a
discard-window frame, which the framer packs from eight one-byte segments, after about
19. The SFD of such a frame therefore left about 5 cycles later relative to the register's
end point. The start word of `d7a88af` added about 0.7 cycles at the pins to every frame,
which pushed the discard-window frames past the 4-cycle bench tolerance. The same cause
made `UL_LATENCY_LAST` read 436 at `LAUNCH_OFFSET` 3 while the pins showed 457.3, which
`registers` did not check.

The fix moves the register's end point to the link half. The TX core half carries each
frame's BF number beside its start word, and the bridge raises `frame_sent` when the start
FIFO's read pointer shows the start word sent. `UL_CROSSING_DELAY` became 4 and the bench
tolerance 2, both derived in the specification's Latency section.

## Runs

`tb/top/run.sh <case>` (Verilator, chip level) on `0b1d4e0`:

| Case | Before (`c83f6d7`) | After (`0b1d4e0`) | Registers less pins after, UL / DL |
| --- | --- | --- | --- |
| `short` | pass, UL pins 464.0 to 465.3 | pass, UL pins 464.0 to 465.3 | -1.29 to -0.01 / -1.75 to 0.01 |
| `radio_rx_errors` | fail, 465 against 469.0 (BF 19310) | pass, UL pins 464.0 to 469.3 | -1.28 to -0.02 / -1.75 to 0.01 |
| `radio_rx_slip` | fail, 465 against 469.0 (BF 19418) | pass, UL pins 464.0 to 469.2 | -1.28 to -0.01 / -1.75 to 0.01 |
| `registers` | pass, 436 against 457.3 at offset 3 | pass, 457 against 457.3 at offset 3 | -1.29 to 0.00 / -1.78 to 0.01 |
| `launch_offset` | not run | pass | -1.29 to -0.01 / -1.75 to 0.01 |
| `frame_loss` | not run | pass | -1.29 to -0.01 / -1.75 to 0.01 |
| `fh_rx_idle_pattern` | not run | pass | -1.28 to -0.02 / -1.27 to 0.30 |
| `fh_rx_split_sfd` | not run | pass | -1.28 to -0.02 / -1.58 to -0.34 |

The `radio_rx_slip` figure before the fix comes from the `c83f6d7` bench binary run with
that case's vectors and plusargs. The other top-level cases of CI and `slot` were run the
same way, on one binary built from the `0b1d4e0` sources, and all pass but
`radio_rx_overflow`, which stops on its listed miss (`fh TX frame of BF 19300 during the
hold is not a discard window`) as it does on `c83f6d7`. `peer_drift` first failed on
`DL_LATENCY_MIN` 553 against 555.1 at the pins, because the register also samples lead-in
windows and the muted windows after each slip, which the bench did not measure, so the
minimum is now checked against every window at the radio TX pins.

The new checks were seen to fail. The `0b1d4e0` bench on the `c83f6d7` RTL fails
`radio_rx_errors` (465 against 468.9 for BF 19302), `radio_rx_slip`, and `registers` at
`LAUNCH_OFFSET` 3 (436 against 457.3), and passes `short`. With `DL_CROSSING_DELAY` set
to 22, `short` fails on `DL_LATENCY_LAST` and `peer_drift` on `DL_LATENCY_MIN` 550 against
553.3. `tb_fh_link` fails with the BF number read one address off and with `frame_sent`
taken from the start word writes.

`tb/unit/link/run.sh`, `tb/unit/core/run.sh`, `tb/unit/reset/run.sh` and `tools/lint.sh`
pass on `0b1d4e0`. `tb_fh_link` shows `frame_sent` 2.35 to 3.34 core cycles after the
first frame word at the TX pins over 638 frames (seed 1).

## Fronthaul TX bridge out of context

`python3 flow/ooc.py fhc_fh_tx_bridge --seed 1`:

| Figure | `c83f6d7` | `0b1d4e0` |
| --- | --- | --- |
| clk_fh_tx (target 200 MHz) | 215.9 MHz | 214.0 MHz |
| clk_core (target 65.5 MHz) | 132.3 MHz | 132.0 MHz |
| TRELLIS_COMB | 911 | 980 |
| TRELLIS_FF | 537 | 644 |
| TRELLIS_RAMW | 30 | 34 |

Only seed 1 was run. `flow/synth.sh && flow/pnr.sh --pack-only` passes on `0b1d4e0`
(49,289 LUT4, 50,732 flops, 156 DP16KD), and the full design was not placed and routed for
this change. The FPGA level of the bench was not run, so the crossing delays hold for the
chip's link word ports, not for the FPGA pins.
