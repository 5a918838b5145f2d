# Directed cases at FPGA level, commit 1552163

Every case of `make top-directed`'s FPGA list (43 cases) was run with
`tb/top/run.sh <case> verilator fpga` on a clean clone of commit `1552163` (Verilator
5.046), one shared build (`TB_SHARED`), seven cases side by side, with a place and route
run on the same machine. At FPGA level every register access is a request frame through
the RGMII pins, with RXC 4.0 ns late and the receive data valid 1.2 ns either side of each
edge. The chip level of the same cases is the CI run of `1552163` (67 checks, all pass;
`fh_tx_slow` runs at chip level only, because the bench cannot slow the FPGA's fronthaul
TX PLL clock).

| Case | FPGA level | Wall time (s) |
| --- | --- | --- |
| step | pass | 129 |
| cap_slow_link | pass | 139 |
| frame_loss | pass | 137 |
| scripted | pass | 135 |
| launch_offset | pass | 77 |
| radio_clock_stop | pass | 146 |
| domain_resets | pass | 138 |
| reg_reset_sweep | pass | 6 |
| pll_loss | pass | 83 |
| radio_restart | pass | 88 |
| peer_drift | pass | 145 |
| radio_rx_errors | fail | 88 |
| radio_rx_slip | pass | 106 |
| fh_rx_cut | pass | 109 |
| registers | pass | 283 |
| radio_rx_error_words | pass | 86 |
| radio_tx_reset | pass | 220 |
| dup_bad_fcs | pass | 137 |
| deframer_write_worst | pass | 148 |
| late_frame | pass | 137 |
| fh_rx_idle_pattern | pass | 34 |
| fh_rx_split_sfd | pass | 38 |
| early_frame | pass | 144 |
| radio_rx_overflow | fail | 31 |
| trace_probes | pass | 118 |
| silent_mid_symbol | pass | 126 |
| mgmt_mac | pass | 144 |
| mgmt_resets | pass | 161 |
| deframer_overrun | pass | 107 |
| radio_rx_resync_odd | pass | 80 |
| radio_rx_resync_odd4 | pass | 86 |
| radio_rx_resync_even | pass | 76 |
| radio_rx_early20 | pass | 79 |
| radio_rx_early60 | pass | 76 |
| axc_offsets | pass | 78 |
| playout_offset_low | pass | 57 |
| playout_offset_high | pass | 57 |
| playout_offset_above | pass | 82 |
| launch_offset_idle | pass | 36 |
| radio_rx_early | pass | 24 |
| radio_rx_overflow_backlog | pass | 80 |
| launch_offset_mixed | pass | 41 |
| radio_rx_lost_in_wait | pass | 77 |

41 of the 43 cases pass, among them the three new cases
`radio_rx_overflow_backlog`, `launch_offset_mixed` and `radio_rx_lost_in_wait`.
`radio_rx_errors` and `radio_rx_overflow` fail as in
`runs/top/fpga_level_20261221_dd4faa7.md`, on the same checks, because a register read
over the port takes about a BF: `radio_rx_errors` reads the radio RX still down 40 BFs
after the wrong idle words, and `radio_rx_overflow` reads ALARM 8 where it expects 0
before the fast link clock. Both pass at chip level in CI (README known issue 14).
Wall time includes the vector generation and is not the simulation time alone.
