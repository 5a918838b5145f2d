# Directed cases at FPGA level, commit 178a15a

Every case of `make top-directed`'s FPGA list (44 cases) was run with
`tb/top/run.sh <case> verilator fpga` on the RTL of commit `178a15a` (Verilator 5.046),
one shared build (`TB_SHARED`), six cases side by side, with a place and route run on the
same machine. At FPGA level every register access is a request frame through the RGMII
pins, with RXC 4.0 ns late and the receive data valid 1.2 ns either side of each edge.
`fh_tx_slow` runs at chip level only, because the bench cannot slow the FPGA's fronthaul TX
PLL clock.

On the bench of `178a15a` the new case `radio_rx_back_to_back` failed after 16 s: it read
`LINK_STATUS` 23 after the fault, because the read crossed the pins in the 14 cycles
between the deframer's slip and the acquisition by the frame that slipped (a scratch
build with `$display` lines showed the slip at 196,252 ns, the acquisition at 196,537 ns
and the read returning at 197,236 ns). The bench of `7d98b78` leaves that bit to the end
of such a case; the row below is the run on that bench, on the same RTL. The change
applies only to cases that expect a downlink slip in the resync scenarios, which no other
case of the list does, so the other rows stand for `7d98b78`.

| Case | FPGA level | Wall time (s) |
| --- | --- | --- |
| step | pass | 142 |
| cap_slow_link | pass | 152 |
| frame_loss | pass | 148 |
| scripted | pass | 144 |
| launch_offset | pass | 84 |
| radio_clock_stop | pass | 153 |
| domain_resets | pass | 148 |
| reg_reset_sweep | pass | 7 |
| pll_loss | pass | 83 |
| radio_restart | pass | 82 |
| peer_drift | pass | 140 |
| radio_rx_errors | fail | 83 |
| radio_rx_slip | pass | 101 |
| fh_rx_cut | pass | 101 |
| registers | pass | 277 |
| radio_rx_error_words | pass | 77 |
| radio_tx_reset | pass | 225 |
| dup_bad_fcs | pass | 137 |
| deframer_write_worst | pass | 146 |
| late_frame | pass | 139 |
| fh_rx_idle_pattern | pass | 38 |
| fh_rx_split_sfd | pass | 34 |
| early_frame | pass | 145 |
| radio_rx_overflow | fail | 33 |
| trace_probes | pass | 119 |
| silent_mid_symbol | pass | 123 |
| mgmt_mac | pass | 153 |
| mgmt_resets | pass | 170 |
| deframer_overrun | pass | 110 |
| radio_rx_resync_odd | pass | 82 |
| radio_rx_resync_odd4 | pass | 77 |
| radio_rx_resync_even | pass | 77 |
| radio_rx_early20 | pass | 85 |
| radio_rx_early60 | pass | 87 |
| axc_offsets | pass | 84 |
| playout_offset_low | pass | 62 |
| playout_offset_high | pass | 64 |
| playout_offset_above | pass | 84 |
| launch_offset_idle | pass | 46 |
| radio_rx_early | pass | 29 |
| radio_rx_overflow_backlog | pass | 89 |
| launch_offset_mixed | pass | 44 |
| radio_rx_lost_in_wait | pass | 84 |
| radio_rx_back_to_back | pass | 55 |

42 of the 44 cases pass, the new case `radio_rx_back_to_back` among them
(`RADIO_RX_FIFO_HIGH` 10, `UL_LATENCY_LAST` 1.85 to 2.53 cycles below the pins over 113
reads, within the 4 cycles the bench allows at FPGA level, README known issue 7).
`radio_rx_errors` and `radio_rx_overflow` fail as in
`runs/top/fpga_level_20261222_1552163.md`, on the same checks, because a register read
over the port takes about a BF: `radio_rx_errors` reads the radio RX still down 40 BFs
after the wrong idle words, and `radio_rx_overflow` reads ALARM 8 where it expects 0
before the fast link clock. Both pass at chip level in CI (README known issue 14).
Wall time includes the vector generation and is not the simulation time alone.
