# Line coverage of the chip RTL, commit c63911e

`make coverage` on a clean clone of commit `c63911e`, after the logic cuts and with the
five fault cases added since the first measurement (`coverage_20261220_568ad06.md`). All
18 top-level cases passed, four at a time, in about 20 minutes.

| Folder | Lines hit | Lines | Coverage | At 568ad06 |
| --- | --- | --- | --- | --- |
| rtl (chip top) | 41 | 41 | 100.0 % | 97.6 % |
| rtl/common | 24 | 24 | 100.0 % | 100.0 % |
| rtl/common/cdc | 135 | 135 | 100.0 % | 100.0 % |
| rtl/core | 1,241 | 1,313 | 94.5 % | 94.6 % |
| rtl/engine | 749 | 755 | 99.2 % | 97.8 % |
| rtl/link | 707 | 733 | 96.5 % | 94.6 % |
| chip RTL | 2,897 | 3,001 | 96.5 % | 95.8 % |

Of the 104 lines shown as never hit, 75 lie inside function bodies (the register address
decode, the deframer's constant tables, the quantizer's table checks and the CRC and
BF-number helpers). As in the first measurement, Verilator counts hits only on the first
line of such a function, so these lines say nothing about the bench. The other 29 lines
are real gaps:

- Radio RX bridge (9 lines). A FIFO overflow that drops entries, the entry of its own
  after 63 error words without a marker, payload outside any BF, and a BF cut by a
  realignment. `radio_rx_errors` and `radio_rx_error_words` reach the error-word paths
  but no case overflows the FIFO.
- Deframer (7 lines). An SFD split across two input entries, a header rejected after its
  early checks passed, and `LATE_FRAME`, which cannot count at the default playout
  offset.
- Fronthaul bridges (5 lines). The RX bridge overflow and drop counters and a discard
  head in the TX link.
- Single lines: a negative step-offset sum in the compressor, a BF-number difference
  below -19,200 in timing and control, link-alignment output taps 2 and 3, the framer's
  default state, a radio TX drop and a discard head in the radio TX link.
