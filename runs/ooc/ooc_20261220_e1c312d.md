# Out-of-context timing per unit after the logic cuts

Every unit was run through `flow/ooc.py` (the full flow's synthesis steps, then
`nextpnr-ecp5 --out-of-context --placer static`, seed 1) on a clean clone of commit
`e1c312d`, all nine side by side. The "before" columns are the figures of
`ooc_20261220_9b5d3e5.md`, and for the radio TX bridge the figure after its fix in
`54f19f7`. Targets are 65.5 MHz for core and 200 MHz for the link halves.

```
python3 flow/ooc.py <unit> --seed 1
```

| Unit | COMB before | COMB after | LUT estimate | Fmax before (MHz) | Fmax after (MHz) |
| --- | --- | --- | --- | --- | --- |
| compressor (one of 8) | 3,714 | 2,466 | 2,200 | 83.0 | 81.8 |
| decompressor (one of 8) | 3,347 | 2,574 | 2,100 | 73.3 | 73.0 |
| framer | 7,524 | 5,086 | 2,000 with deframer | 100.1 | 133.7 |
| deframer | 6,770 | 3,484 | | 82.3 | 79.5 |
| timing and control | 1,286 | 1,297 | | 76.6 | 77.3 |
| radio RX bridge (radio_rx / core) | 3,301 | 1,973 | 1,000 | 205.1 / 106.0 | 231.2 / 130.7 |
| radio TX bridge (radio_tx / core) | 2,328 | 1,874 | 1,000 | 228.4 / 95.8 | 223.8 / 103.1 |
| fronthaul RX bridge (fh_rx / core) | 931 | 931 | 1,000 | 245.6 / 209.0 | 245.6 / 209.0 |
| fronthaul TX bridge (fh_tx / core) | 393 | 393 | 1,000 | 223.3 / 237.5 | 223.3 / 237.5 |

Every unit still meets its target. The sum over the chip's units fell from 79,021 to
55,358 cells, still 6 % above the requirements' estimate of 52,400 LUTs. The per-unit resources
after the cuts are 8 EBR and 7 MULT18 for each engine (the decompressor now forms
`q * d` on its seventh multiplier, within the budget of 7), 4 EBR for the framer and 3 for
the deframer's segment queue.

The benches described here were not kept, so this check cannot be run again from the
repository. What the repository holds for the cut units is the top-level cases (bit-exact
against the model), the unit benches and the routed runs.

The cuts keep each unit's port behaviour cycle for cycle. Each was checked against a
copy of the unit at `871dae0` in a side-by-side Verilator bench (not committed) that
compares every output in every cycle: the compressor over 6.4 million cycles with core
resets, gating, ratio changes and capped windows, the decompressor over 34.8 million
cycles with corrupted segments, missing windows and slips, the framer over 6.0 million
cycles with every `LAUNCH_OFFSET` and link stalls, the deframer over 14.0 million cycles
with header, FCS and length errors and link drops, and both radio bridges over 266
million comparisons with resets of every domain, clock loss and bit errors. Each bench
failed on planted differences. One input separates the deframer from its old copy:
`fh_rx_link_up` low for exactly one core cycle, which the bridge cannot produce (the
specification now states this).

The largest single gains came from these changes:

- The SRAM wrapper no longer asks synthesis for read-during-write bypass logic, which
  cost 42 LUTs and 81 flops on every 36-bit block RAM. The top-level cases now stop on any
  read of the address being written. They found two, in the uplink sample buffer before
  acquisition and in the compressor's pending RAM after a reset cut, and the RTL now
  avoids both.
- The compressor applies each sample's outcome to its taps at the next read, from a
  16-entry pending RAM, instead of carrying the taps down the pipeline in LUT RAM.
- The decompressor saturates from overflow bits, narrows its bit view from 48 to 34 bits
  and counts the segment down with one adder.
- The framer ends each copied engine on one length compare and runs every CRC step
  through one 12-byte matrix. The deframer checks the FCS by its residue and moves the
  segment queue into block RAM.
- The radio RX bridge carries its payload through a beat RAM written per nibble lane, so
  the core half no longer needs a 22-position byte shifter.

The framer and the radio TX bridge stay above their goals. In the framer the CRC-32,
the ring copy and the byte aligner must each finish a 12-byte entry per cycle at the
burst rate. In the radio TX bridge the packer takes about 1,500 LUTs.
