# Directed cases at FPGA level

Every directed case, `short` and the two management port cases were run with
`tb/top/run.sh <case> verilator fpga` and `tb/top/run.sh <case> verilator chip` on the
tree of commit `0b2fa16` (Verilator 5.046), one build per level serving every case
(`TB_BINARY`). At FPGA level the bench drives the pins of `fhc_fpga_top`: every register
access is a request frame through the RGMII pins and its response, the SDRAM model sits
behind the pin plan's I/O and board delays with its setup, hold and read-data timing
checks on, and the MDIO PHY model is on the MDIO pin. The machine was shared with other
runs (load average about 25 on 15 cores), so the times are upper figures.

## Results

| Case | Chip level | Chip simulation | FPGA level | FPGA simulation |
| --- | --- | --- | --- | --- |
| short | pass | 92 s | pass | 289 s |
| step | pass | 81 s | pass | 275 s |
| cap_slow_link | pass | 75 s | pass | 294 s |
| frame_loss | pass | 53 s | pass | 285 s |
| scripted | pass | 50 s | pass | 285 s |
| launch_offset | pass | 31 s | pass | 195 s |
| radio_clock_stop | pass | 48 s | pass | 219 s |
| domain_resets | pass | 52 s | pass | 218 s |
| reg_reset_sweep | pass | 0 s | pass | 6 s |
| pll_loss | pass | 27 s | pass | 124 s |
| radio_restart | pass | 28 s | pass | 124 s |
| peer_drift | pass | 44 s | pass | 203 s |
| radio_rx_errors | pass | 53 s | fail | 128 s |
| radio_rx_error_words | pass | 26 s | pass | 108 s |
| radio_rx_slip | pass | 37 s | pass | 129 s |
| fh_rx_cut | pass | 35 s | pass | 127 s |
| registers | pass | 96 s | pass | 298 s |
| early_frame | pass | 47 s | pass | 140 s |
| radio_tx_reset | pass | 73 s | pass | 217 s |
| dup_bad_fcs | pass | 46 s | pass | 136 s |
| deframer_write_worst | pass | 47 s | pass | 151 s |
| late_frame | pass | 46 s | pass | 131 s |
| fh_rx_idle_pattern | pass | 8 s | pass | 34 s |
| fh_rx_split_sfd | pass | 9 s | pass | 35 s |
| radio_rx_overflow | pass | 30 s | fail | 33 s |
| trace_probes | pass | 37 s | pass | 119 s |
| silent_mid_symbol | pass | 33 s | pass | 126 s |
| mgmt_mac | pass | 33 s | pass | 148 s |
| mgmt_resets | pass | 38 s | pass | 158 s |

The times are those of the simulation alone, from the run logs. Commit `0991025` then
drove the ODDRX1F model's output from one process without changing an edge, and `short`
was run again at FPGA level from a fresh build on it, as CI runs it: 614 s of build, 137 s
of simulation and 760 s in all, with the same result and the same latency figures. The
other two FPGA-level checks of CI (`mgmt_mac`, `mgmt_resets`) take about as long, and a
chip-level case takes about half of that, because its build is as long.

In `short` the latency registers read 0.90 to 2.85 cycles below the pins at FPGA level
(136 uplink reads compared) and 0.01 to 1.29 at chip level (276 reads), because the DDR
gearing adds time at the pins that the chip does not see.

Two cases fail at FPGA level and pass at chip level, where CI runs them. Both failures
come from the time a register access takes over the port, about one BF, and neither shows
a fault of the design.

- `radio_rx_errors` polls `LINK_STATUS` to see the radio RX realign after the wrong idle
  words. The realignment is over before the next poll, so the case never sees the status
  low and reports that the link did not come back.
- `radio_rx_overflow` reads its counters one BF before the fast link clock, and over the
  port the reads land after the first overflow.

## Faults found on the way

The first FPGA-level runs failed on bench faults, each fixed in the bench.

| Symptom | Cause | Fix |
| --- | --- | --- |
| SDRAM model stop at 482 ns: command changed 0.000 ns before the clock edge | the ODDRX1F model took D1 at the falling edge | both inputs taken at the rising edge, with an ECP5 model test and its mutant |
| no response to the first request | the forces of the chip's reset requests did not follow the PLL locks under Verilator, so mgmt stayed in reset | forces applied again on every change, with a check that the chip sees the requests |
| `radio_clock_stop` and `fh_rx_cut` never saw the link again | the LVDS serializer stretched its bits by the whole gap after a stopped clock and never caught up | the period of the last word kept after a gap |
| time-out after every frame was checked (`scripted`, `cap_slow_link` and 9 more) | the final checks read about 60 registers at about one BF each | case time-out 120 BFs longer at FPGA level |
| `SMOOTH_OVERFLOW2` read 1 after the last frame (`mgmt_mac`) | eight single reads outlasted the window before the next cap | one 8-word request |
| `UL_LATENCY_LAST` 505 against 465 at the pins (`launch_offset`) | the read ended after the next frame's launch | compared only when the read ends within 216 cycles of the SFD |
| `UL_LATENCY_MIN` 462 against 464.8 at the pins (`mgmt_resets`) | the DDR gearing adds time at the pins | tolerance 4 cycles at FPGA level, 2 at chip level |
| `registers`: the `UL_LATENCY_MIN`, `MAX` and `LAST` reads spanned a frame header, and a new header overwrote the oldest entry of the bench's header ring | three and eight single reads outlast a frame | one request for each group, the ring taken after the reads |

One design fault was found, in `mgmt_resets` at chip level: an eth_rx reset released while a
request was on the line counted `MAC_RX_SYMBOL_ERROR` 1, where the specification loses the
request without a count. The MAC receiver's input registers now run through the reset
(review row MG-5).

## Planted faults

Each new check was seen to fail on a planted copy of the tree as it stood when the check
was written (chip level, `+continue_on_error`):

| Planted fault | Check that failed |
| --- | --- |
| runt counted as an FCS error in `fhc_mac_rx.sv` | `mgmt_mac`: runt, `MAC_RX_FCS_ERROR` moved by 1, `MAC_RX_RUNT` by 0 |
| read data 8 ns later in the SDRAM pad model | `mgmt_mac`: 256 of 256 trace words differ from the SDRAM |
| `MGMT_STATUS` bits 0 and 3 swapped | `mgmt_mac` (RXC stopped) and `pll_loss` (PLL unlocked, reads 7) |
| mgmt divider reset with eth_tx | `mgmt_resets`: the mgmt clock did not run through the eth_tx reset |
| eth_rx input registers reset to RX_DV low (the design before MG-5) | `mgmt_resets`: `MAC_RX_SYMBOL_ERROR` moved by 1 |
