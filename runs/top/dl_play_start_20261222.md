# Top-level cases for MISSING_WINDOW before the downlink plays

The directed cases `dl_play_start` and `dl_play_acquire_symbol` check that
`MISSING_WINDOW` counts a missing window only while the downlink plays (specification,
Deframer, Missing window). Runs are Verilator 5.046 with one shared build per level, on
the RTL of `a8bb9c5` (unchanged since `178a15a`) and the bench and cases of `b921fb5`,
unless a run names another RTL line.

## Cases

| Case | Input | Checks |
| --- | --- | --- |
| `dl_play_start` | `short`'s link clocks, 300 BFs from BF 19200 at ratio 2; the fronthaul peer sends idles for 300 BFs before the radio starts (`radio_after_bf`); the peer drops the lead-in window of BF 19198 (`dl_lost` -1) | at the end of the 300 BFs: a muted radio TX BF with a symbol-start number other than the first BF after the reset, `LINK_STATUS` bit 1 set and bit 3 clear, `MISSING_WINDOW` 0; at the end: `MISSING_WINDOW` 0, `SEQUENCE_GAP` 1 (the lost lead-in window), every other counter and every frame and BF as in `short` |
| `dl_play_acquire_symbol` | the same traffic with no idle time; the peer forwards from the window of BF 19200 (`forward_from` 0), a symbol start, and drops the window of BF 19202 (`dl_lost` 1) | `MISSING_WINDOW` 1 (the downlink plays from the acquiring window), `SEQUENCE_GAP` 1, radio TX equal to the model, which mutes BFs 19202 to 19475 |

The bench takes a lost window as counted when a symbol start lies between the window of
the first frame the peer forwarded and the lost window, both included. It fails if the
lost frame was never held back, or if a lost lead-in window comes before the first
forwarded frame.

## Results

| Run | Level | Outcome |
| --- | --- | --- |
| `dl_play_start` | chip | pass: radio TX BF 276 muted at the read (785.7 us), `LINK_STATUS` 0x13, `MISSING_WINDOW` 0; first frame forwarded BF 19196; 300 radio TX BFs and 150 uplink frames bit-exact; latency at the pins 463.4 to 464.0 (uplink) and 552.9 to 553.8 cycles (downlink), 27 s |
| `dl_play_start` | FPGA | pass: the same reads at 816.5 us; latency 465.0 to 465.7 and 554.0 to 554.8 cycles, 133 s |
| `dl_play_acquire_symbol` | chip | fails: `MISSING_WINDOW` reads 0, expected 1; first frame forwarded BF 19200; radio TX 300 BFs equal to the model (BF 19200 played, 19202 to 19475 muted); no other error |
| `dl_play_acquire_symbol` | FPGA | fails the same way, no other error |

`dl_play_acquire_symbol` stays a listed miss (README known issue 19, `tests/known_misses.txt`,
so CI runs it and reports it as a known miss from `a10b11d` on). The core timing
(`rtl/core/fhc_core_timing.sv`) sets `dl_playing` when it launches a symbol-start BF with
`dl_acquired` set and `dl_pending` clear. The launch of the acquiring window is the launch
of the pending BF, where `dl_pending` is still set, so the count begins one symbol later,
while the decompressors play the acquiring window. With the condition
`dl_acquired && symbol_start_at(offset)` in a scratch copy of the RTL, both
`dl_play_acquire_symbol` and `dl_play_start` pass at chip level; that change was not run
in any other case, not laid out and not committed.

## Faults planted in the playing condition

Each fault replaces the condition `dl_acquired && !dl_pending && symbol_start_at(offset)`
at line 448 of `rtl/core/fhc_core_timing.sv` in a scratch copy of the tree, with the bench
of `b921fb5`, and runs `dl_play_start` at chip level:

| Condition | Outcome |
| --- | --- |
| `dl_acquired && !dl_pending \|\| symbol_start_at(offset)` | fails: `MISSING_WINDOW` 13 at the read before the first frame, 18 at the end |
| `!dl_pending && symbol_start_at(offset)` | fails: 13 at the read, 17 at the end |
| `dl_acquired && !dl_pending` | fails: 0 at the read, 1 at the end (the lost window of BF 19198) |

The first is the fault the case was written for; the other two drop one half of it each, so
each part of the case catches one. On the unchanged RTL both checks read 0.

## Checks seen to fail

Scratch inputs and bench edits, not committed, on the bench of `b921fb5` or of the working
tree just before it, whose checks are the same:

| Input | Check that failed |
| --- | --- |
| idle time of 100 BFs, before the counter reaches a symbol start | no muted symbol-start BF on radio TX before the first frame |
| fronthaul peer clock stopped during the idle time | `LINK_STATUS` 0x11 before the first frame |
| peer forwarding the chip's discard windows during the idle time | the peer forwarded a frame while the radio was idle |
| lost window 19196, the first lead-in window forwarded | the lost lead-in window comes before the first frame forwarded |
| lost window 19194, before the windows forwarded | the frame was never held back |

`frame_loss` passes with the new rule (the lost window of BF 19240 counts, after the
symbol start at BF 19200), as do `short` and the other cases in the CI run of `b921fb5`.
