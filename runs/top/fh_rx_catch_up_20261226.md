# Fronthaul RX alignment while frames catch up

The fronthaul RX link half restarts its alignment after 4,096 words without a
counter-position-0 idle (specification, Fronthaul link, Receiving). Up to `165ae87~1` every
word counted toward that bound, so frames that go back to back after a late frame, with
their two-idle gaps on a pair of counter positions that misses position 0, restarted the
alignment of a good link. In `165ae87` only words outside frames count. The case
`fh_rx_catch_up` shows the fault and the repair. Runs are Verilator 5.046 with one shared
build per level, with the bench and cases of `00e9743`.

## Input

Frames of the same length that follow each other back to back keep their gaps on the same
pair of counter positions only if the frame, its start word and two idle words are a
multiple of four words. Noise (seed 11) with the peer's step held at 0, as in
`dl_acquire_steps`, gives frames of 774 to 778 words, so we use a ramp of slope 8,192 (one
period per window) with the step held at 19 and AxC step offsets of 2 on AxCs 0 to 5 of
every engine. From window 7 on every frame is 769 words (segments of 2,252 to 2,268 bits),
so a frame with its start word and gap is 772 words and catches up 9.25 words a window.

| Setting | Value |
| --- | --- |
| BFs | 240 from BF 19200, two lead-in frames, ratio 2 |
| `PLAYOUT_OFFSET` | 512 |
| Link clocks | nominal |
| Late frames | 4, 50 cycles late, at case frames 12, 36, 60 and 84 (`late_frame`, `late_every` 24) |
| Gaps | the late frame's start word waits for the counter position that puts the gaps behind it on positions 0-1, 1-2, 2-3 and 3-0 in turn (`late_gaps` "0123") |

The bench checks its stimulus: every late frame 49 to 64 cycles behind the window before,
at least 8 two-idle gaps on each pair of counter positions, and a run of more than 4,096
words without a position-0 idle on the peer's link. It then requires `FH_RX_ALIGN_ERROR`,
`DL_BF_SLIP`, `LATE_FRAME`, `HEADER_ERROR`, `FCS_ERROR` and `MISSING_WINDOW` 0, `FRAMES_RX`
122 (every frame sent) and the radio TX equal to the model.

## Results

| Run | `FH_RX_ALIGN_ERROR` | `FRAMES_RX` of 122 | Other counters | Radio TX | Result |
| --- | --- | --- | --- | --- | --- |
| old link half (`165ae87~1`), chip | 2 | 84 | `HEADER_ERROR` 2, `SEQUENCE_GAP` 2 | 177 BFs muted (19 on `165ae87`), first wrong at BF 19282 | fails, 203 errors with `+continue_on_error` |
| `165ae87`, chip | 0 | 122 | all 0 | equal to the model | passes, 7 s |
| `165ae87`, FPGA level | 0 | 122 | all 0 | equal to the model | passes, 40 s |

On the old link half the stimulus was the same, and the first error comes five windows
after the second late frame (BF 19272), whose gaps miss position 0:

```
two-idle gaps from counter positions 0, 1, 2 and 3: 16, 16, 17, 16; longest run without a position-0 idle 13127 words
fh RX: 2 alignment restarts, 84 frames received of 122 sent, 0 windows missing
[269723.3 ns] ERROR radio TX marker of BF 19282 (flags 001): got b4d4b522076, expected b4d4b520096 for BF 19282
[675132.0 ns] ERROR FRAMES_RX after frames that caught up back to back reads 84, expected 122
[676252.0 ns] ERROR FH_RX_ALIGN_ERROR after frames that caught up back to back reads 2, expected 0
```

The lost frames are those of windows 19282 to 19318 and 19330 to 19366 (the windows whose
`DL_LATENCY_LAST` read stale), 19 in each of the trials on pairs 1-2 and 2-3. The link
aligns again in the long gap before the next late frame, whose frame is received.
`MISSING_WINDOW` stays 0 because the decompressors are muted from the first lost window to
the end of the case, which holds no later symbol start. On `165ae87` the chip level prints:

```
late frame 1, BF 19272: SFD 50.4 cycles behind the window before, two-idle gaps from counter position 1
two-idle gaps from counter positions 0, 1, 2 and 3: 16, 16, 17, 16; longest run without a position-0 idle 13127 words
fh RX: 0 alignment restarts, 122 frames received of 122 sent, 0 windows missing
```

The FPGA level gives 16, 17, 17 and 16 gaps and the same run. Its downlink latency
registers read 2.33 to 0.52 cycles below the pins, and `UL_LATENCY_LAST` is not compared
there, because the capped uplink frames end more than 216 cycles after their SFD.

## Stimulus checks

With the stimulus changed in a scratch copy (case file only, same build, `165ae87`):

| Change | Gaps on pairs 0-1, 1-2, 2-3, 3-0 | Longest run | Result |
| --- | --- | --- | --- |
| `late_gaps` "0000" | 64, 0, 1, 0 | 1,555 | fails on three pairs and on the run |
| `late_cycles` 15 | 5, 5, 6, 5 | 4,635 | fails on all four pairs |
| `late_cycles` 25 | 8, 8, 9, 8 | 6,951 | passes |

## `dl_acquire_steps`

The peer no longer holds a frame start for a position-0 idle (`peer_position0_words` is
removed), so its frames catching up after each step go back to back as any transmitter
sends them. Its longest run without a position-0 idle is 5,463 words.

| Run | Result |
| --- | --- |
| old link half, chip | fails: steps 3, 25 and 29 give no downlink slip, `DL_BF_SLIP` 29 of 32, `FRAMES_RX` 297 of 302, `HEADER_ERROR` 3, `SEQUENCE_GAP` 3 |
| `165ae87`, chip | passes, one slip at every step, 26 s |
| `165ae87`, FPGA level | passes, 124 s |

`late_frame`, `scripted`, `fh_rx_idle_pattern`, `fh_rx_split_sfd` and `early_frame` use
the changed peer and pass at chip level. We did not run them at FPGA level, nor the rest of
the directed cases or CI. No probe was added, so the netlist wrapper was not rebuilt.

## Link unit bench

`tb/unit/link/tb_fh_link.sv` at `1d39add` adds two phases on the link bridges alone.
In the first, 20 frames go back to back, 769 words each (770 to 772 for the frame that
moves the gaps), with their two-idle gaps on positions 1-2 and then 2-3, so the TX pins
go about 15,000 words without a position-0 idle. In the second, lane 5 slips by one word
while plain frame data (no idle-looking word) flows, and then slips back. The restart
must come within 5,184 words of the slip (4,096 counted words, one frame of up to 1,024
words, 64 words of lane model, pipeline and crossing), with exactly one alignment error
and one start error, and the link must recover. Lane 5 carries 0xB in every start word,
so its slip never leaves a start word intact.

| Seed | Longest run without a position-0 idle (outside frames) | Restart after the slip, after the return (words) |
| --- | --- | --- |
| 1 | 15,443 (60) | 4,313, 4,280 |
| 2 | 14,757 (58) | 4,349, 4,204 |
| 3 | 16,071 (73) | 4,274, 4,277 |
| 4 | 15,447 (63) | 4,108, 4,108 |

Every seed passes with no count during the back-to-back frames. On bad inputs, in scratch
copies (the last three rows on the bench before its last edit, which raised `MAX_FRAMES`
from 1,000 to 1,200 and changed a comment, and on seed 1 only):

| Input | Result |
| --- | --- |
| old link half (`165ae87~1`) | back-to-back phase fails on seeds 1 to 4: 14, 14, 22 and 14 frames missing, 1, 1, 2 and 1 alignment errors |
| the 4,096-word restart removed | both slips fail: no restart within 5,184 words |
| restart after 8,192 words | both slips fail the time bound |
| every failed start check counted | the slip fails on 105 and 58 start errors |
| gaps steered onto position 0 (old link half) | the stimulus check fails: longest run 771 words |

With the bench's usual frame data during the slip, idle-looking words show as wrong
idles, and the eight-wrong-idle rule restarts alignment first (after 1,792 and 877
words), which is why the slip phase sends plain data. `tb/unit/link/run.sh` takes 217 s
against 192 s before.
