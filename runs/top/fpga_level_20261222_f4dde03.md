# Directed cases at FPGA level, commit f4dde03

Every case of `make top-directed`'s FPGA list (55 cases) and `short` were run with
`tb/top/run.sh <case> verilator fpga` on the RTL of commit `f4dde03` with the bench and
cases of this change (Verilator 5.046), one shared build (`TB_SHARED`), ten cases side by
side, with a place and route run on the same machine for the first minutes. At FPGA level
every register access is a request frame through the RGMII pins, with RXC 4.0 ns late and
the receive data valid 1.2 ns either side of each edge. `fh_tx_slow` runs at chip level
only, because the bench cannot slow the FPGA's fronthaul TX PLL clock. Wall time is read
from Verilator's report and does not include the vector generation.

| Case | FPGA level | Wall time (s) |
| --- | --- | --- |
| axc_offsets | pass | 89 |
| cap_slow_link | pass | 164 |
| deframer_overrun | pass | 124 |
| deframer_write_worst | pass | 157 |
| dl_acquire_header | pass | 92 |
| dl_acquire_header_after | pass | 91 |
| dl_acquire_header_same | pass | 92 |
| dl_acquire_steps | pass | 174 |
| dl_play_acquire_symbol | pass | 92 |
| dl_play_start | pass | 166 |
| domain_resets | pass | 165 |
| dup_bad_fcs | pass | 153 |
| early_frame | pass | 159 |
| fh_rx_cut | pass | 110 |
| fh_rx_idle_pattern | pass | 36 |
| fh_rx_split_sfd | pass | 35 |
| frame_loss | pass | 163 |
| late_frame | pass | 146 |
| launch_offset | pass | 94 |
| launch_offset_idle | pass | 38 |
| launch_offset_mixed | pass | 46 |
| mgmt_mac | pass | 165 |
| mgmt_resets | pass | 179 |
| peer_drift | pass | 154 |
| playout_offset_above | pass | 91 |
| playout_offset_high | pass | 62 |
| playout_offset_low | pass | 63 |
| pll_loss | pass | 98 |
| radio_clock_stop | pass | 166 |
| radio_restart | pass | 100 |
| radio_rx_back_to_back | pass | 70 |
| radio_rx_early | pass | 26 |
| radio_rx_early20 | pass | 91 |
| radio_rx_early60 | pass | 86 |
| radio_rx_error_words | pass | 85 |
| radio_rx_errors | fail | 92 |
| radio_rx_lost_in_wait | pass | 89 |
| radio_rx_overflow | fail | 33 |
| radio_rx_overflow_backlog | pass | 95 |
| radio_rx_resync_even | pass | 87 |
| radio_rx_resync_odd | pass | 91 |
| radio_rx_resync_odd4 | pass | 92 |
| radio_rx_slip | pass | 111 |
| radio_tx_reset | pass | 247 |
| reg_reset_sweep | pass | 6 |
| registers | pass | 309 |
| scripted | pass | 160 |
| short | pass | 161 |
| silent_mid_symbol | pass | 139 |
| step | pass | 153 |
| trace_probes | pass | 132 |
| ul_acquire_early5 | pass | 22 |
| ul_acquire_early6 | pass | 23 |
| ul_acquire_early7 | pass | 22 |
| ul_acquire_early8 | pass | 23 |
| ul_slip_acquire_early | pass | 113 |

54 of the 56 runs pass, the nine new cases among them. `radio_rx_errors` and
`radio_rx_overflow` fail on the same checks as in `runs/top/fpga_level_20261222_178a15a.md`,
because a register read over the port takes about a BF: `radio_rx_errors` reads the radio
RX still down 40 BFs after the wrong idle words, and `radio_rx_overflow` reads ALARM 8
where it expects 0 before the fast link clock. Both pass at chip level in CI (README known
issue 14).

`radio_rx_back_to_back` reads `RADIO_RX_FIFO_HIGH` 10 and `UL_LATENCY_LAST` 1.85 to 2.53
cycles below the pins over 112 reads, within the 4 cycles the bench allows at FPGA level
(README known issue 7). `dl_play_acquire_symbol`, a listed miss at `178a15a`, passes.

At chip level `short`, `fh_tx_slow` and the 54 directed cases of the CI list, eight side by
side on one build of the same bench and RTL, all pass.
