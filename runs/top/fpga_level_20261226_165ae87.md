# Directed cases at FPGA level, commit 165ae87

Every case of `make top-directed`'s FPGA list (56 cases, `fh_rx_catch_up` among them) and
`short` were run with `tb/top/run.sh <case> verilator fpga` on a clean clone of commit
`4af52f1`, whose RTL is that of `165ae87` (Verilator 5.046), one shared build
(`TB_SHARED`), eight cases side by side. At FPGA level every register access is a request
frame through the RGMII pins, with RXC 4.0 ns late and the receive data valid 1.2 ns either
side of each edge. `fh_tx_slow` runs at chip level only, because the bench cannot slow the
FPGA's fronthaul TX PLL clock. Wall time is read from Verilator's report and does not
include the vector generation.

| Case | FPGA level | Wall time (s) |
| --- | --- | --- |
| axc_offsets | pass | 78 |
| cap_slow_link | pass | 121 |
| deframer_overrun | pass | 93 |
| deframer_write_worst | pass | 111 |
| dl_acquire_header | pass | 78 |
| dl_acquire_header_after | pass | 81 |
| dl_acquire_header_same | pass | 79 |
| dl_acquire_steps | pass | 150 |
| dl_play_acquire_symbol | pass | 76 |
| dl_play_start | pass | 139 |
| domain_resets | pass | 116 |
| dup_bad_fcs | pass | 110 |
| early_frame | pass | 110 |
| fh_rx_catch_up | pass | 49 |
| fh_rx_cut | pass | 85 |
| fh_rx_idle_pattern | pass | 28 |
| fh_rx_split_sfd | pass | 28 |
| frame_loss | pass | 117 |
| late_frame | pass | 104 |
| launch_offset | pass | 64 |
| launch_offset_idle | pass | 33 |
| launch_offset_mixed | pass | 38 |
| mgmt_mac | pass | 125 |
| mgmt_resets | pass | 137 |
| peer_drift | pass | 107 |
| playout_offset_above | pass | 81 |
| playout_offset_high | pass | 56 |
| playout_offset_low | pass | 56 |
| pll_loss | pass | 69 |
| radio_clock_stop | pass | 121 |
| radio_restart | pass | 68 |
| radio_rx_back_to_back | pass | 57 |
| radio_rx_early | pass | 23 |
| radio_rx_early20 | pass | 68 |
| radio_rx_early60 | pass | 67 |
| radio_rx_error_words | pass | 65 |
| radio_rx_errors | fail | 65 |
| radio_rx_lost_in_wait | pass | 74 |
| radio_rx_overflow | fail | 26 |
| radio_rx_overflow_backlog | pass | 80 |
| radio_rx_resync_even | pass | 68 |
| radio_rx_resync_odd | pass | 65 |
| radio_rx_resync_odd4 | pass | 69 |
| radio_rx_slip | pass | 79 |
| radio_tx_reset | pass | 175 |
| reg_reset_sweep | pass | 4 |
| registers | pass | 219 |
| scripted | pass | 119 |
| short | pass | 116 |
| silent_mid_symbol | pass | 94 |
| step | pass | 109 |
| trace_probes | pass | 94 |
| ul_acquire_early5 | pass | 18 |
| ul_acquire_early6 | pass | 17 |
| ul_acquire_early7 | pass | 17 |
| ul_acquire_early8 | pass | 16 |
| ul_slip_acquire_early | pass | 98 |

55 of the 57 runs pass, `fh_rx_catch_up` among them. `radio_rx_errors` and
`radio_rx_overflow` fail on the same checks as in `runs/top/fpga_level_20261222_f4dde03.md`,
because a register read over the port takes about a BF (README known issue 14):

```
[941844.0 ns] ERROR radio RX not up and acquired 40 BFs after the wrong idle words
[319140.0 ns] ERROR ALARM before the fast link clock reads 8, expected 0
```

`fh_rx_catch_up` prints the same stimulus as at chip level, with 16, 17, 17 and 16
two-idle gaps on the four pairs of counter positions:

```
two-idle gaps from counter positions 0, 1, 2 and 3: 16, 17, 17, 16; longest run without a position-0 idle 13127 words
fh RX: 0 alignment restarts, 122 frames received of 122 sent, 0 windows missing
```

`deframer_overrun` gives up 6 frames against 6 lost writes, as at chip level:

```
[250372.0 ns] after the burst: 34 frames sent, 28 committed, 6 given up, 6 lost writes, 6 sequence gaps, 5 slips, 0 bad FCS, 0 late
```

On 2026-12-21 it gave up 7 at FPGA level, after an alignment loss near the end of its
burst (`runs/top/deframer_overrun_20261221.md`). With the link half before `165ae87` and
the bench of `4af52f1` in a scratch copy, it also gives up 6, with the same line, so the
change at `165ae87` is not what removed that loss, and its cause is still not known.

The chip level of the same commit is covered by the CI run, which runs `short`,
`fh_tx_slow` and the 55 directed cases of its list.
