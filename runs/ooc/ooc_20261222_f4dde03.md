# Out-of-context timing of the units changed at f4dde03

Commit `f4dde03` changes three units: the radio RX bridge (a 39-bit FIFO entry with a flag
for a marker sent back to back, a two-bit word counter in the link half, and the drop of
the first BF after an acquisition taken out of the core half), the deframer (the schedule
loads on the timing's acquisition pulse, with a bypass for a header captured in that
cycle) and the core timing unit (the acquiring frame's SFD window and BF number carried
through the check pipeline, and the playing condition). Each was run through
`flow/ooc.py` on a clean clone of `f4dde03`, four jobs at a time beside a four-seed place
and route run.

```
python3 flow/ooc.py UNIT --seed N --out DIR
```

| Unit | Seed | Clock | Achieved (MHz) | Aim (MHz) | COMB | FF | RAMW | DP16KD |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| radio RX bridge | 1 | clk_radio_rx | 199.0 | 200.0 | 2,832 | 1,161 | 140 | 0 |
| radio RX bridge | 1 | clk_core | 117.9 | 65.5 | | | | |
| radio RX bridge | 2 | clk_radio_rx | 206.8 | 200.0 | 2,832 | 1,161 | 140 | 0 |
| radio RX bridge | 2 | clk_core | 115.7 | 65.5 | | | | |
| deframer | 1 | clk | 78.0 | 65.5 | 4,380 | 2,473 | 89 | 3 |
| core timing | 1 | clk | 79.9 | 65.5 | 1,371 | 513 | 16 | 0 |

At `178a15a` the radio RX bridge took 2,830 COMB and 1,158 FF and reached 184.0 and 188.9
MHz on its link clock on seeds 1 and 2 (`runs/ooc/ooc_radio_rx_20261222_178a15a.md`). The
deframer reached 74.8 MHz at `5ae74fa` and the core timing unit 76.6 MHz at `1552163`.

The link half still misses the 200 MHz aim on seed 1, by 0.03 ns. Its critical path runs
to the write enable of a beat RAM bank, from the entry-pending flop (`write_valid`) to lane
25 on seed 1 and from a flop of the BF state to lane 21 on seed 2, with 1.22 ns of logic
and 3.80 ns or 3.61 ns of routing, as at `178a15a`. The new word counter is not on either
path. README known issue 18 carries this. The deframer and
the core timing unit meet their aim by 16 % and 18 %. Seeds 3 and 4 were not run for any
unit.
