# Line coverage of the chip RTL, commit 568ad06

`make coverage` on a clean clone of commit `568ad06`: every top-level case in
`tests/cases/top` built with Verilator 5.046 `--coverage-line` at the chip level, and the
13 coverage files merged with `verilator_coverage`. All cases passed except `peer_drift`,
the listed known miss, whose coverage is still counted. The run took about 20 minutes
with three cases side by side.

| Folder | Lines hit | Lines | Coverage |
| --- | --- | --- | --- |
| rtl (chip top) | 40 | 41 | 97.6 % |
| rtl/common | 22 | 22 | 100.0 % |
| rtl/common/cdc | 135 | 135 | 100.0 % |
| rtl/core | 1,119 | 1,183 | 94.6 % |
| rtl/engine | 760 | 777 | 97.8 % |
| rtl/link | 613 | 648 | 94.6 % |
| chip RTL | 2,689 | 2,806 | 95.8 % |

Of the 117 lines shown as never hit, 41 lie inside the bodies of functions that are
called in every case (the register address decode, the saturation functions of the
decompressor datapath, two in the compressor and four in timing and control). The first
line of each such function carries millions of hits while every line of its body shows
zero, so Verilator does not attribute hits inside these bodies and the 41 lines say
nothing about the bench. The other 76 lines are real gaps, read from the annotated
sources:

- Radio RX bridge (26 lines). Error words, the skip of a BF after an error, FIFO
  overflow with entries dropped, and the alignment error after eight wrong idle runs.
  No case corrupts a radio RX word or overflows that FIFO.
- Deframer (18 lines). A frame still open when the fronthaul link is lost (cut frame
  with abort), an SFD that arrives split across two input entries, and `LATE_FRAME`,
  which cannot count at the default playout offset.
- Register block (14 lines). The MAC address registers (0x030 to 0x03C) and the
  segment-length registers (0x0A0 to 0x0BC) are never accessed, and `LATENCY_CLEAR` is
  never written.
- Timing and control (4 lines). An uplink BF slip (radio RX markers that jump without a
  clock stop) and a BF-number difference below -19,200.
- Single lines: a negative step-offset sum in the compressor, a negative remaining
  length in the decoder, the framer's default state, the drop counter of the fronthaul
  RX link, discard heads in both TX links, a radio TX drop, the fronthaul RX bridge
  overflow (3 lines), link-alignment output taps 2 and 3, and the clear of the
  PLL-unlock alarm from the register bus.

The error and overflow paths of the radio RX bridge and the deframer's cut frame are
the largest gaps. No case corrupts a radio RX word, overflows an RX FIFO or loses the
fronthaul link inside a frame.
