# Top-level cases for a frame header judged as the downlink acquires

The cases `dl_acquire_header`, `dl_acquire_header_same`, `dl_acquire_header_after` and
`dl_acquire_steps` check the SFD window of the deframer around a downlink acquisition
(specification, Downlink timing). Runs are Verilator 5.046 at chip level with one shared
build, with the bench and cases of `913f038`, on the RTL of `b9d36c3` and on the repaired
RTL of `f4dde03` (the RTL is unchanged in `56c71d3`).

## Cause

The deframer computes the SFD error of a header when it captures it, from the schedule of
the last acquisition, and that schedule took the acquiring frame's values only in the first
cycle with `dl_acquired` high. The outside-the-window bit is set one cycle later, when the
header is accepted, from `dl_acquired` of that cycle. A header captured in the cycle before
`dl_acquired` rises, or in that cycle, is therefore judged against the schedule held before
the acquisition, or the power-on values, and a frame on time slips the downlink. In
`f4dde03` the schedule is loaded on `dl_acquire`, and a header captured in that cycle is
checked against the new values directly.

## Cases

Every frame of the peer carries eight capped segments: noise (seed 11) compressed with the
step index held at 0 (`peer_step` 0) gives segments of 2,261 to 2,288 bits and frames of 774
to 778 link words, so each frame follows the one before with two to six idle words.
`PLAYOUT_OFFSET` is 384, the ratio 2 and the fronthaul RX link nominal.

| Case | Input | Checks |
| --- | --- | --- |
| `dl_acquire_header` | 300 BFs from BF 1646 (a symbol start); no lead-in frames (`lead_in_frames` 0), so the frames of windows 1646, 1648, 1650 and on are the first after the reset; frame 1646 goes 6 cycles ahead of its window (`early_frame` 0), the later SFDs are 256 cycles apart | radio TX equal to the model from BF 1646 (BFs 1646 and 1647 played, every later BF as the model), `DL_BF_SLIP` 0, `ALARM` 0 and every counter of `scripted`, with `FRAMES_RX` exact |
| `dl_acquire_header_same` | the same with frame 1646 7 cycles ahead | the same |
| `dl_acquire_header_after` | the same with frame 1646 9 cycles ahead | the same |
| `dl_acquire_steps` | 600 BFs from BF 19200 with two lead-in frames; from frame 12 (BF 19224), every 8 frames, 32 frames come 100 cycles late and the later frames keep the new schedule; the frame after step r comes `peer_step_next`[r] cycles off the new schedule, or right after the late frame when that ends later | exactly one downlink slip from each late frame's SFD to the next late frame's, none before the first; `DL_BF_SLIP` 32; `FRAMES_RX` 302; `MISSING_WINDOW`, `SEQUENCE_GAP`, `HEADER_ERROR`, `FCS_ERROR` and `LATE_FRAME` 0; radio TX equal to the model on BFs 19200 to 19219 and 19750 to 19799 |

The 32 offsets of `dl_acquire_steps` are the values -8 to 23, each once, in the order given
by `random.Random(32).shuffle` in Python. A value below about -1 puts the frame right after
the late one, 255.3 to 255.9 cycles after its SFD.

## Header capture against the acquisition

The acquiring frame's verdict waits for the aligner's 256 writes of its capped segments,
so with SFDs exactly 256 cycles apart this bench captures the header of frame 1648 seven
cycles before the downlink acquires, and `b9d36c3` passes. The cases therefore move frame
1646 ahead. A scratch copy of the bench printed, for each run, the cycle of the capture
(`raw_valid`) and the first cycle with `dl_acquired` high, counted in core cycles from the
start:

| Frame 1646 ahead by | SFD stamps 1646, 1648 | Header 1648 captured | `dl_acquired` from | `b9d36c3` |
| --- | --- | --- | --- | --- |
| 0 | 2,059, 2,316 | 2,350 | 2,358 | passes |
| 6 (`dl_acquire_header`) | 2,054, 2,316 | 2,350 | 2,351 | fails |
| 7 (`dl_acquire_header_same`) | 2,053, 2,316 | 2,350 | 2,350 | fails |
| 8 | 2,051, 2,316 | 2,350 | 2,350 | fails |
| 9 (`dl_acquire_header_after`) | 2,051, 2,316 | 2,350 | 2,349 | passes |

At 6 cycles the header of frame 1648 is accepted in cycle 2,351 with an error of 53,516
(biased by 64) against the power-on schedule. On `f4dde03` the same runs give the same
cycles, and the error of frame 1648 is 70 at 6 cycles, 71 at 7 and 73 at 9.
`dl_acquire_header_after` passes on both versions and stays as the control on the far side
of the boundary.

## Results

| Case | `b9d36c3` | `f4dde03` |
| --- | --- | --- |
| `dl_acquire_header` | fails at the first radio TX BF: `radio TX marker of BF 1646 (flags 101): got b4d066ea0ed, expected b4d066e800d` | passes, 300 radio TX BFs equal to the model, 20 s |
| `dl_acquire_header_same` | fails at the same marker | passes, 19 s |
| `dl_acquire_header_after` | passes, 19 s | passes, 20 s |
| `dl_acquire_steps` | fails: steps 1, 6, 19 and 24 slip twice | passes, one slip at every step, 37 s |

With `+continue_on_error` on `b9d36c3`, `dl_acquire_header` and `dl_acquire_header_same`
show 274 radio TX BFs muted against the model, 1646 to 1919 (BF 1647 is sent, muted),
`DL_BF_SLIP` 1 and `ALARM` 0x8, with every uplink frame and every other counter as
expected. `dl_acquire_steps` shows:

```
step 1: frame of BF 19240 100 cycles late, the next 261.2 cycles after it (5 off the new schedule), 2 slips
step 6: frame of BF 19320 100 cycles late, the next 262.1 cycles after it (6 off the new schedule), 2 slips
step 19: frame of BF 19528 100 cycles late, the next 263.8 cycles after it (8 off the new schedule), 2 slips
step 24: frame of BF 19608 100 cycles late, the next 263.1 cycles after it (7 off the new schedule), 2 slips
[1683964.0 ns] ERROR DL_BF_SLIP reads 36, expected 32
```

The other 28 steps slip once, and the radio TX after BF 19750 matches the model.

## Position-0 idles

A frame late by up to 23 cycles delays the capped frames behind it, which then go with two
idle words between them, faster than one a window, until they have caught up. In a first
version of `dl_acquire_steps` those gaps missed counter position 0 for more than 4,096
words three times, the RX link half restarted its alignment, and three frames were lost
(`HEADER_ERROR` 3, `FRAMES_RX` 297, three steps without a slip, `DL_BF_SLIP` 33 on
`b9d36c3`). The scripted peer now holds a frame start for a position-0 idle once 2,343
words have gone without one (`peer_position0_words`), the bound the specification gives for
a good link. Over the case it holds 37 idle words, and no alignment error comes.

## Checks seen to fail

Scratch copies of `dl_acquire_steps`, run on `b9d36c3` with the bench of `913f038`:

| Input | Check that failed |
| --- | --- |
| the RTL of `b9d36c3` | `step 1: 2 downlink slips from the late frame of BF 19240, expected 1`, and steps 6, 19 and 24 |
| frame 6 of the case 100 cycles late (`dl_late`) | `1 downlink slips before the first late frame` |
| no position-0 hold | `step 3: 0 downlink slips ...`, `FRAMES_RX 297, expected 300 committed frames and 2 lead-in frames` |
| frame 104 lost (`dl_lost`), in a window that is not played | `MISSING_WINDOW reads 0 after the last scripted window, expected 1` |
| 31 entries in `peer_step_next` | `peer_step_next has 31 entries for 32 steps` |

The header cases add no check of their own and fail on the radio TX comparison and
`DL_BF_SLIP`.

## Other cases

With the bench of `913f038` on `b9d36c3`, `short`, `late_frame`, `early_frame`,
`peer_drift`, `frame_loss`, `dl_play_start`, `scripted`, `deframer_write_worst`,
`deframer_overrun` and `fh_rx_split_sfd` pass at chip level, in 7 to 34 s each.

## Not run

The FPGA level, Icarus, and every case other than these four on `f4dde03`.
