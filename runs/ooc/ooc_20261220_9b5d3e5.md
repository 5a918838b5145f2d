# Out-of-context timing per unit

Each unit was synthesized through the full flow's steps (elaboration with the clock-gate
marker, the gated-clock step, `synth_ecp5 -nowidelut`, buffers of 128 words or more in
EBR) and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static`, seed 1, at commit `9b5d3e5`. Targets are about a third
above the real clocks: 65.5 MHz for core (49.152 MHz) and 200 MHz for the link halves
(150 MHz).

```
python3 flow/ooc.py <unit> [--seed N]
```

| Unit | Clock | Fmax (MHz) | Target | TRELLIS_COMB | FF | EBR | MULT18 | LUT estimate |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| compressor (one engine) | core | 83.0 | 65.5 | 3,714 | 3,017 | 8 | 7 | 2,200 |
| decompressor (one engine) | core | 73.3 | 65.5 | 3,347 | 3,067 | 8 | 6 | 2,100 |
| framer | core | 100.1 | 65.5 | 7,524 | 1,831 | 4 | 0 | 2,000 with deframer |
| deframer | core | 82.3 | 65.5 | 6,770 | 2,881 | 0 | 1 | |
| timing and control | core | 76.6 | 65.5 | 1,286 | 453 | 0 | 0 | |
| radio RX bridge | radio_rx / core | 205.1 / 106.0 | 200 / 65.5 | 3,301 | 1,529 | 0 | 0 | 1,000 |
| radio TX bridge | radio_tx / core | **162.1** / 102.1 | 200 / 65.5 | 2,341 | 639 | 0 | 0 | 1,000 |
| fronthaul RX bridge | fh_rx / core | 245.6 / 209.0 | 200 / 65.5 | 931 | 518 | 0 | 0 | 1,000 |
| fronthaul TX bridge | fh_tx / core | 223.3 / 237.5 | 200 / 65.5 | 393 | 243 | 0 | 0 | 1,000 |

The radio TX link half misses its target. Seeds 2 and 3 gave 138.4 and 170.7 MHz, so
seed 2 is below even the real 150 MHz. The worst path runs from the head-of-BF state
(`head_last`, `head_first`, `head_count`, `head_free`) into the FIFO pop and the read
pointer, all in one cycle.

Every other unit meets its target on seed 1. Timing and control first reached only
35.8 MHz, through the downlink acquisition arithmetic (the counter's cycles-to-next into
the SFD error and an eight-step compare-and-add loop). Pipelining the decision by three
cycles and replacing the loop with one add and a shift brought it to 76.6 MHz.

| Unit | Before | After |
| --- | --- | --- |
| timing and control | 35.8 MHz | 76.6 MHz (77.9 and 76.8 on seeds 2 and 3) |
| radio TX link half, commit `54f19f7` | 162.1, 138.4, 170.7 MHz (seeds 1 to 3) | 228.4, 214.6, 245.2, 222.6 MHz (seeds 1 to 4) |

The radio TX link half now registers its head-free decision one cycle ahead, so the FIFO
pop is the AND of two flops. Its slowest path (seed 2) is now the FIFO's read-level
calculation. The core half stays at 93.2 to 99.5 MHz, and the link's word stream is
unchanged cycle for cycle (checked against the old version in a side-by-side bench over
400,000 cycles on three seeds). That bench was not kept, so the check cannot be run again
from the repository, and the radio TX link half rests on the unit and top-level benches.

Every unit is above its LUT estimate. The engines carry about 1.6 times theirs, and the
framer and deframer about 7 times, mostly in the 96-bit CRC trees, byte shifters and
queues.
