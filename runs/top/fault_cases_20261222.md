# Top-level cases for the RX backlog, the framer underrun and the stopped read schedule

Three directed cases reproduce three faults of the RTL of commit `0741e4b`:
`radio_rx_overflow_backlog`, `launch_offset_mixed` and `radio_rx_lost_in_wait`. Runs are
Verilator 5.046 with one shared build per level. Each case fails on `0741e4b` at chip and
FPGA level and passes on `3fb97ab`, which holds the repairs of all three faults. Two of
them were also run on `0741e4b` with the fault input moved so that the RTL does not meet
the fault, and then they pass.

## Cases

| Case | Input | Checks |
| --- | --- | --- |
| `radio_rx_overflow_backlog` | BFs 7 cycles early from BF 1936, 48 from BF 1960 (BF 1961 dropped, one slip, acquisition), 55 from BF 2220 | one overflow, `rx_bf_drops` drops (1 on `0741e4b`, 2 with the backlog drop of the repair) and one slip over the case, bit-exact from BF 2196 to the end, `RADIO_RX_FIFO_HIGH` restarted at BF 2206 and read 8 BFs later at most 11, `UL_LATENCY_LAST` within 2 cycles of the pins from BF 1966 to BF 2218 |
| `launch_offset_mixed` | `LAUNCH_OFFSET` 14 written, the `mixed` source from BF 1910 (seed 1922), random step offsets, fronthaul TX 30 ppm slow | read-back equal to `launch_offset_stored` (14 on `0741e4b`, 30 with the repaired range), every frame whole with a good FCS and bit-exact over 65 windows, `FH_TX_UNDERRUN` 0 |
| `radio_rx_lost_in_wait` | BFs 85 cycles late from BF 1942, radio_rx reset 110 cycles after its marker for 2,048 cycles | at least 7 frames in the 8 windows of the reset, the last within 300 cycles of its end, link shown down, acquisition within 24 BFs, `ALARM` bit 3 and not bit 0, bit-exact from BF 2196 |

## Results on 0741e4b

| Case | Level | First failure | With `+continue_on_error` |
| --- | --- | --- | --- |
| `radio_rx_overflow_backlog` | chip | `UL_LATENCY_LAST 468 for BF 1966, pins show 494.8` | register 26.1 to 27.3 below the pins over 127 frames, `RADIO_RX_FIFO_HIGH` 28, BF 2220 overflows, `RADIO_RX_OVERFLOW`, `RADIO_RX_BF_DROP` and `RADIO_RX_BF_SLIP` read 2, frames from BF 2220 are discard windows |
| | FPGA | `UL_LATENCY_LAST 468 for BF 1970, pins show 495.6` | not run |
| `launch_offset_mixed` | chip | `fh TX FCS`, `fh TX frame 13 (BF 1936) byte 180: got 00, expected 72` | the frames of BFs 1936, 1974, 2008 and 2028 and one after the case fail their FCS, `FH_TX_UNDERRUN` 5 |
| | FPGA | the same frame and byte | not run |
| `radio_rx_lost_in_wait` | chip | `1 frames in the 8 windows of the radio_rx reset, the last 1821.5 cycles before its end` | 9 windows without a frame, `MISSING_WINDOW` 8, `FRAMES_RX` 145 of 150 |
| | FPGA | `1 frames ... the last 1819.5 cycles before its end` | not run |

## Controls

| Case | Change | chip | FPGA |
| --- | --- | --- | --- |
| `launch_offset_mixed` | `LAUNCH_OFFSET` 32 | passes | passes |
| `radio_rx_lost_in_wait` | reset 900 cycles after the marker, after the new phase has started | passes, 8 frames in the reset | passes |

No step size was found at which `main` acquires without a backlog, so
`radio_rx_overflow_backlog` has no such control. With the step at BF 1960 moved to 40,
44, 52 and 56 cycles early in all (and the later step 7 cycles beyond it), the register
read 18.1 to 19.2, 22.1 to 23.3, 30.0 to 31.3 and 6.1 to 7.3 cycles below the pins, and
`RADIO_RX_FIFO_HIGH` read 22, 25, 30 and 14. At 52 and 56 the later step overflowed
again, and at 56 the first step dropped two BFs.

A first version of `radio_rx_lost_in_wait` without a discard BF at BF 1942 in the model
differed from the model in every frame from BF 2196, also with BFs 40, 72 and 97 cycles
late and with no reset. The model needs that BF as a discard BF, as in the other
acquisition cases, and the case then passed with the reset at 900 cycles.

With a one-line change to the RTL that restarts the read schedule when it is stopped with
no launch pending (a trial, not the repair), `radio_rx_lost_in_wait` passed with 8 frames in
the 8 windows of the reset, after the bench cleared `ALARM` bit 3 at the symbol start
instead of after the acquisition, because the downlink slip that the late BFs cause can
come after it. `short` and `radio_rx_early60` passed on that trial RTL as well.

## Results on 3fb97ab

The repair of the backlog drops the BF queued behind the dropped one, and the repair of the
framer raises the lower limit of `LAUNCH_OFFSET` to 30, so `rx_bf_drops` is 2 and
`launch_offset_stored` is 30 in these runs. With `rx_bf_drops` at 1,
`radio_rx_overflow_backlog` fails only on `RADIO_RX_BF_DROP`, which reads 2 at the symbol
start and at the end.

| Case | chip | FPGA | Figures (chip) |
| --- | --- | --- | --- |
| `radio_rx_overflow_backlog` | passes, 15 s | passes, 74 s | `RADIO_RX_FIFO_HIGH` 10, `UL_LATENCY_LAST` 1.24 to 0.09 below the pins over 126 frames, no second overflow |
| `launch_offset_mixed` | passes, 7 s | passes, 36 s | write of 14 reads 30, 65 frames whole, register 1.26 to 0.02 below the pins |
| `radio_rx_lost_in_wait` | passes, 14 s | passes, 70 s | 7 frames in the 8 windows of the reset, the last 234.5 cycles before its end, one window skipped in the wait |

At FPGA level `radio_rx_overflow_backlog` compares `UL_LATENCY_LAST` on 113 frames, 2.81 to
1.56 below the pins, and `RADIO_RX_FIFO_HIGH` reads 10, so the case needs no read at an
exact BF and runs at both levels.

`short`, `radio_rx_early60` and `radio_rx_overflow` pass at chip level with the bench of
these cases, on `0741e4b` and on `3fb97ab`.

## Repairs and the final RTL

The backlog repair (`06b114d`) drops, while the uplink is not acquired, every BF whose
marker the radio RX core half reads with more than three entries in the FIFO. In a scratch
run of the same steps with the FIFO level printed at each marker read, BFs on time read 1
or 2, BFs 7 cycles early 7, and after the overflow of BF 1961 BF 1962 read 21 and slipped,
BF 1963 read 21 and was dropped for the backlog, and BF 1964 read 1 and acquired. Every
BF after it read 1 or 2, against 21 on `0741e4b`.

The first repair of the stopped schedule (`1f7a661`) kept counting the old phase in the
wait and resumed at its next window boundary, which gave 7 frames in the 8 windows of the
reset: the window in which the link went down had none. The bench then accepted 7. The
final repair (`c4cdf26`) starts the next even BF at once when the pending start is given
up, and the case now asks for a frame in every window of the reset.

| Case on `1552163` | chip | Figures |
| --- | --- | --- |
| `radio_rx_lost_in_wait` | passes | 8 frames in the 8 windows of the reset, the last 173.5 cycles before its end, acquired within 1 BF of the reset's end |
| `radio_rx_overflow_backlog`, `launch_offset_mixed` | pass | as on `3fb97ab` |

All three pass in the CI run of `1552163` (67 checks passed).
