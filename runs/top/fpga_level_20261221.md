# Directed cases at FPGA level, commit 3f5cb50

Every directed case, `short` and the two management port cases were run with
`tb/top/run.sh <case> verilator fpga` on the tree of commit `3f5cb50`, and at chip level
with `tb/top/run.sh <case> verilator chip` on its parent `8d0d948`, whose chip-level bench
is the same. One Verilator build per level served every case (`TB_BINARY`). At FPGA level
the bench drives the pins of `fhc_fpga_top`: every register access is a request frame
through the RGMII pins and its response, the SDRAM model sits behind the pin plan's I/O
and board delays with its setup, hold and read-data timing checks on, and the MDIO PHY
model is on the MDIO pin. The machine was shared with other runs, so the wall times below
are upper figures.

## Results

| Case | Chip level | FPGA level | FPGA simulation wall time |
| --- | --- | --- | --- |
| short | pass | pass | 218 s |
| step | pass | pass | 212 s |
| cap_slow_link | pass | pass | 223 s |
| frame_loss | pass | pass | 223 s |
| scripted | pass | pass | 210 s |
| launch_offset | pass | pass | 133 s |
| radio_clock_stop | pass | pass | 227 s |
| domain_resets | pass | pass | 209 s |
| reg_reset_sweep | pass | pass | 7 s |
| pll_loss | pass | pass | 128 s |
| radio_restart | pass | pass | 130 s |
| peer_drift | pass | pass | 268 s |
| radio_rx_errors | pass | fail | 125 s |
| radio_rx_error_words | pass | pass | 127 s |
| radio_rx_slip | pass | pass | 222 s |
| fh_rx_cut | pass | pass | 218 s |
| registers | pass | fail, then pass at `87cd390` | 148 s, 295 s at `87cd390` |
| early_frame | pass | pass | 263 s |
| radio_tx_reset | pass | pass | 351 s |
| dup_bad_fcs | pass | pass | 264 s |
| deframer_write_worst | pass | pass | 230 s |
| late_frame | pass | pass | 193 s |
| fh_rx_idle_pattern | pass | pass | 52 s |
| fh_rx_split_sfd | pass | pass | 56 s |
| radio_rx_overflow | pass | fail | 49 s |
| trace_probes | pass | pass | 135 s |
| mgmt_mac | pass | pass | 171 s |
| mgmt_resets | pass | pass | 226 s |

The wall times are those of the simulation alone, from the run logs. A Verilator build of
the FPGA level took 330 to 453 s on the shared machine, so `top-short-fpga` in CI takes
about 9 to 11 minutes there, and `top-mgmt_mac-fpga` and `top-mgmt_resets-fpga` about the
same. The chip-level runs took 11 to 98 s each.

Three cases failed at FPGA level and passed at chip level. Each failure comes from the time
a register access takes over the port, about one BF, and none shows a fault of the design.

- `radio_rx_errors` polls `LINK_STATUS` to see the radio RX realign after the wrong idle
  words. The realignment is over before the next poll, so the case never sees the status
  low and reports that the link did not come back.
- `radio_rx_overflow` reads its counters one BF before the fast link clock, and the third
  read lands after the first overflow.
- `registers` read `UL_LATENCY_MIN`, `MAX` and `LAST` in three accesses that spanned a
  frame header, and its `SEGMENT_BITS` reads let a new header overwrite the oldest entry of
  the bench's header ring. Commit `87cd390` reads each group in one request at FPGA level,
  and `registers` then passes at both levels (FPGA build of `87cd390`, 295 s).

`radio_rx_errors` and `radio_rx_overflow` stay failing at FPGA level. They run at chip
level in CI, where both pass.

## Faults found on the way

The first FPGA-level runs failed on bench faults, fixed in the commits named.

| Symptom | Cause | Fix |
| --- | --- | --- |
| SDRAM model stop at 482 ns: command changed 0.000 ns before the clock edge | the ODDRX1F model took D1 at the falling edge | both inputs taken at the rising edge, with an ECP5 model test and its mutant |
| no response to the first request | the forces of the chip's reset requests did not follow the PLL locks under Verilator, so mgmt stayed in reset | forces applied again on every change, with a check that the chip sees the requests |
| `radio_clock_stop` and `fh_rx_cut` never saw the link again | the LVDS serializer stretched its bits by the whole gap after a stopped clock and never caught up | the period of the last word kept after a gap |
| time-out after every frame was checked (`scripted`, `cap_slow_link` and 9 more) | the final checks read about 60 registers at about one BF each | case time-out 120 BFs longer at FPGA level |
| `SMOOTH_OVERFLOW2` read 1 after the last frame (`mgmt_mac`) | eight single reads outlasted the window before the next cap | one 8-word request |
| `UL_LATENCY_LAST` 505 against 465 at the pins (`launch_offset`) | the read ended after the next frame's launch | compared only when the read ends within 216 cycles of the SFD |
| `UL_LATENCY_MIN` 462 against 464.8 at the pins (`mgmt_resets`) | the DDR gearing adds up to 1.6 cycles at the pins (register less pins -2.85 to -0.90 in `short`, -1.29 to -0.01 at chip level) | tolerance 4 cycles at FPGA level, 2 at chip level |

One design fault was found, in `mgmt_resets` at chip level: an eth_rx reset released while a
request was on the line counted `MAC_RX_SYMBOL_ERROR` 1, where the specification loses the
request without a count. The MAC receiver's input registers now run through the reset
(review row MG-5).

## Planted faults

Each new check was seen to fail on a planted copy of the tree (chip level,
`+continue_on_error`):

| Planted fault | Check that failed |
| --- | --- |
| runt counted as an FCS error in `fhc_mac_rx.sv` | `mgmt_mac`: runt, `MAC_RX_FCS_ERROR` moved by 1, `MAC_RX_RUNT` by 0 |
| read data 8 ns later in the SDRAM pad model | `mgmt_mac`: 256 of 256 trace words differ from the SDRAM |
| `MGMT_STATUS` bits 0 and 3 swapped | `mgmt_mac` (RXC stopped) and `pll_loss` (PLL unlocked, reads 7) |
| mgmt divider reset with eth_tx | `mgmt_resets`: the mgmt clock did not run through the eth_tx reset |
| eth_rx input registers reset to RX_DV low (the design before MG-5) | `mgmt_resets`: `MAC_RX_SYMBOL_ERROR` moved by 1 |
