# Top-level case for an acquisition on a BF sent back to back after an early step

The directed case `radio_rx_back_to_back` reproduces a fault of the RTL of commit
`6fd21c7` and passes on `178a15a`, which holds its repair. Runs are Verilator 5.046 with
one shared build per level. The bench is that of `178a15a` in the runs below unless they
name `7d98b78`, whose bench leaves `LINK_STATUS` bit 3 to the end of the case (see FPGA
level); for the run on `6fd21c7` only the RTL was taken from that commit.

## Case

| Input | Value |
| --- | --- |
| Link clocks | nominal (all `*_ppb` 0, no drift), ratio 2 |
| AxC step offsets | 64 values from -4 to 3, drawn with Python's `random.Random(2320)` |
| Radio BF timing (`radio_early`) | 4 cycles early from BF 1936 (index 20), 87 from BF 1960 (index 44), 93 from BF 2222 (index 306) |
| Register writes | `RADIO_RX_FIFO_HIGH` cleared at BF 2206, read four windows later |

With the step at BF 1960 the board's link is still sending BF 1959 when BFs 1960 and on
are due, so it sends BFs 1960 to 1965 back to back, each marker right after the last
payload word of the BF before, and BF 1966 on its new timing.

The case checks one overflow, two BF drops, two uplink slips and one downlink slip,
the window in progress at BF 1962 equal to the model with BF 1962 as a discard BF, a
discard window in sequence for every window up to the symbol start at BF 2196 and
bit-exact frames from there, `RADIO_RX_FIFO_HIGH` between 1 and 11,
`UL_LATENCY_LAST` within 2 cycles of the pins from BF 1966 to BF 2222, `MISSING_WINDOW`
equal to the one skipped window that plays out while the downlink plays, and no `ALARM`
bit from the symbol start to the end.

## Sequence on 178a15a

From a scratch build of the RTL of `178a15a` with `$display` lines added at the marker
reads of the radio RX core half and at the slips, acquisitions and launches of the core
timing (bench of `6fd21c7`, whose stimulus is the same):

| BF | FIFO entries at the marker read | Outcome |
| --- | --- | --- |
| before 1936 | 1 or 2 | on time |
| 1936 to 1959 | 4 or 5 | 4 cycles early, held |
| 1960, 1961 | 14, 24 | 17 and 30 cycles early, held |
| 1962 | - | its marker entry finds the FIFO full: one overflow, no BF drop; the BF never starts, so the uplink slips |
| 1963 | 1 | taken, but no acquisition comes at its first beat; the cause was not traced |
| 1964 | 11 | dropped for the backlog (uplink not acquired) |
| 1965 | 2 | acquires, 5 cycles late against the BFs after it |
| 1966 | 5 | first BF after the acquisition, dropped by the new check: slip |
| 1967 | 1 | acquires on the new timing |
| 1968 on | 1 or 2 | on time; the new read phase starts at BF 1968 |
| 2222 on | 6 | 6 cycles early, held |

The 87-cycle step moves the looped-back downlink frames as far, beyond the 64-cycle
tolerance, so the downlink slips once after the new phase starts. Of the two windows that
the two phase changes skip, the first plays out before that slip and is counted in
`MISSING_WINDOW`; the second plays out after it, while the downlink waits for the next
symbol start, and is not.

## Results

| RTL | Level | Result | Figures |
| --- | --- | --- | --- |
| `6fd21c7` | chip | fails, 132 errors | `UL_LATENCY_LAST` 468 against 473.8 at the pins for BF 1968 and 5.24 to 6.15 cycles below the pins over 127 reads, `RADIO_RX_FIFO_HIGH` 13, `RADIO_RX_BF_DROP` 1, `RADIO_RX_BF_SLIP` 1, `MISSING_WINDOW` 0 against 1 |
| `178a15a` | chip | passes, 11 s | `RADIO_RX_FIFO_HIGH` 10, `UL_LATENCY_LAST` 0.32 to 1.24 below the pins over 126 reads, bit-exact from BF 2196 |
| `178a15a` | FPGA | fails after 16 s | `LINK_STATUS` 23 after the fault (downlink not acquired), see FPGA level |
| `178a15a`, bench of `7d98b78` | chip | passes, 11 s | the same figures |
| `178a15a`, bench of `7d98b78` | FPGA | passes, 55 s | `RADIO_RX_FIFO_HIGH` 10, `UL_LATENCY_LAST` 1.85 to 2.53 below the pins over 113 reads (the bench allows 4 at FPGA level) |

## FPGA level

At FPGA level the read of `LINK_STATUS` after the fault returned 23 (bit 3, downlink
acquired, low). A scratch FPGA-level build with `$display` lines showed the deframer's
slip at 196,252 ns, the acquisition by the frame that slipped at 196,537 ns (14 cycles
later) and the read returning at 197,236 ns, so the register access sampled the
downlink in those 14 cycles. At chip level the read comes before the slip. Where a case
expects a downlink slip, the bench of `7d98b78` checks every bit but bit 3 after the
fault and all of them at the end of the case. With `fault_index` 38 or 39 in a scratch
copy of the case, that read comes at BF 1962 or 1963, before the uplink acquires again,
and fails with `LINK_STATUS` 27.

## Step size

The second step was moved from 78 to 100 cycles early in all (the third step 6 cycles
beyond it), with the counts of the case left as they are, so runs whose counts differ
report those errors; the figures below are what the latency register and the FIFO mark
read.

On `6fd21c7` with `$display` lines added (scratch build, bench before `178a15a`):

| Step | 80 | 84 | 85 | 86 | 88 | 90 | 92 | 94 | 96 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Register below the pins | 0.32 to 0.99 | 2.29 to 3.20 | 3.27 to 4.19 | 4.25 to 5.17 | 6.22 to 7.14 | 8.19 to 9.10 | 10.15 to 11.07 | 12.12 to 13.03 | 14.09 to 15.00 |
| `RADIO_RX_FIFO_HIGH` | 10 | 11 | 12 | 13 | 14 | 15 | 17 | 18 | 19 |

On `178a15a`, every step from 78 to 100: `RADIO_RX_FIFO_HIGH` 10 and the register 1.25
cycles or less below the pins, except at 83 (1.31 to 2.22, mark 10) and 84 (2.29 to 3.20,
mark 11). There the BF that acquires is 1 or 2 cycles late against the BFs after it, and
the BF after it reads 3 entries, which the check keeps. This is the resolution of the
FIFO level (one entry holds 1.3 core cycles of link words), stated in the specification
(Uplink timing) and in README known issue 16.
