# Uplink frame spacing against the TX link half's start rule, commit e5f54ee

The testbench checked every uplink frame start at 256 cycles after the previous one
within 2 cycles, a limit that no document derived. We first ran a noise case with BFs
256 to 279 silent (first BF 19200, ratio 2, scenario `normal`) on commit `a3067a6`, expecting
silent windows to give five-entry frames. They do not. Every silent window still carries
at least 134 bits per BF and engine, so its frame has 318 bytes in 27 entries and starts
on the 12-entry rule like a full frame. That case passed, with start word spacings of
254.94 to 257.56 cycles.

A bind probe on the fronthaul TX bridge (not committed) gave the delays behind the
spacing, in core cycles from a frame's first FIFO entry:

| Frame | 13th or last entry written | Start word sent |
| --- | --- | --- |
| full or silent window, engine 0 segment of 114 bytes or more | 13 | 14.97 to 15.28 |
| BF 19462 of the first case, segments of 103 to 112 bytes | 14 | 16.11 to 16.25 |
| discard window, 5 entries | 18 (last) | 19.68 to 19.93 |

The first entry followed the launch by exactly 3 cycles in every frame. A small packer
model over the segment lengths reproduced the 13th-entry cycle of every frame we checked,
and over arbitrary segment lengths it gives 13 to 18. Scanning silent ranges with the
vector generator found ranges where the 13th entry moves by 2 cycles between two frames.
With BFs 283 to 322 silent, BF 19496 has its 13th entry at 15 cycles between frames at 13,
and the `a3067a6` bench fails that case:

```
[1272908.0 ns] ERROR frame starts spaced 254.0 to 258.2 cycles, not 256
TESTBENCH FAILED: normal, 1 errors
```

That is the case `silent_mid_symbol`. Discard windows start 4.67 cycles later than full
frames (18 less one link word against 13), and `radio_rx_errors` had its spacing check
off for that reason. With the check switched on, the `a3067a6` bench fails it:

```
[1663564.0 ns] ERROR frame starts spaced 251.3 to 260.8 cycles, not 256
```

## Fix

We kept the design. The specification's Latency section now derives each frame's start
delay from the framer's packing and the link half's start rule. The testbench computes
that delay from each frame's segment lengths, subtracts its change from the spacing and
keeps the 2-cycle limit, which covers the derived residual of 1.67 cycles. The spacing
check now also runs in `radio_rx_errors`.

A fixed start delay in the link half was not built. To cover a discard window it would
have to be at least 17.67 cycles plus the crossing from the first entry, against about 13
plus the crossing now. In `silent_mid_symbol` the capped frames on the 30 ppm slow link
already find 11 to 12 entries of the previous frame in the FIFO when their first entry is
written. About 4.7 cycles more of waiting would leave 3.5 more entries there, so the core
side would see the FIFO full before the start entry, and the delay counted from that entry
would then grow from frame to frame.

## Runs

`tb/top/run.sh <case>` (Verilator, chip level):

| Case | `a3067a6` bench | `e5f54ee` bench, spacing less delay changes |
| --- | --- | --- |
| `silent_mid_symbol` (BFs 283 to 322 silent) | fail, 254.0 to 258.2 | pass, 255.27 to 257.56 (4 across a change) |
| BFs 256 to 279 silent, same settings | pass | pass, 254.94 to 257.56 |
| `radio_rx_errors`, spacing checked | fail, 251.3 to 260.8 | pass, 255.84 to 256.25 (4 across a change) |
| `short` | not rerun | pass, 255.91 to 256.27 |
| `cap_slow_link` | not rerun | pass, 255.62 to 256.60 |
| `radio_rx_slip` | not rerun | pass (spacing not checked) |
| `radio_rx_overflow` | not rerun | pass (spacing not checked) |
| `registers`, `launch_offset` | not rerun | pass (spacing not checked) |
| `fh_rx_idle_pattern` | not rerun | pass, 255.93 to 256.25 |
| `trace_probes` | not rerun | pass, captures equal to the model |
| the 17 other directed cases of CI | not rerun | pass, 255.27 to 256.91 over all with the check on |

The widest residuals come from capped frames on the slow link, which start up to 1.4
cycles early when the level still counts the last entry of the frame before.

The new check was seen to fail. With `START_LEVEL` planted at 8 in the TX link half,
`radio_rx_errors` fails with 252.08 to 260.10. With the bench's delay fixed at 13 cycles
for every frame that is not a discard window, `silent_mid_symbol` fails with 253.96 to
258.22.

`tb/unit/link/run.sh`, `tb/unit/core/run.sh` and `tools/lint.sh` pass on `e5f54ee`. No
RTL changed, so the out-of-context run and the FIFO bounds of `cap_slow_link` were not
redone. The FPGA level was not run.
