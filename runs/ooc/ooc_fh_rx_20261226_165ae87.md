# Out-of-context timing of the fronthaul RX bridge, commit 165ae87

Commit `165ae87` changes one unit, the fronthaul RX bridge: the link half's alignment
monitor now counts only words outside frames toward its 4,096-word bound. The bridge was
run through `flow/ooc.py` on seeds 1 and 2 on a clean clone of `165ae87`, and on the same
seeds on a clean copy of `d8c7d80`, the commit before, for comparison. The four jobs
shared the machine with a four-seed place and route run.

```
python3 flow/ooc.py fhc_fh_rx_bridge --seed N --out DIR
```

| Commit | Seed | clk_fh_rx (MHz) | clk_core (MHz) | COMB | FF | RAMW |
| --- | --- | --- | --- | --- | --- | --- |
| `d8c7d80` | 1 | 238.7 | 214.4 | 1,016 | 581 | 50 |
| `d8c7d80` | 2 | 229.8 | 222.5 | 1,016 | 581 | 50 |
| `165ae87` | 1 | 254.5 | 204.2 | 1,022 | 581 | 50 |
| `165ae87` | 2 | 246.9 | 215.1 | 1,022 | 581 | 50 |

The aims are 200 MHz on the link clock and 65.5 MHz on the core clock, a third above
each clock, and both commits meet them on both seeds. The change costs 6 LUTs. The link
clock's critical path is the start word CRC tree, from an aligned word flop to
`crc_early`, on both seeds of `d8c7d80` and on seed 1 of `165ae87` (1.29 ns of logic and
2.63 to 3.06 ns of routing). On seed 2 of `165ae87` it is the lane search of the
alignment unit (1.12 ns of logic, 2.93 ns of routing). The monitor is on neither path.
Seeds 3 and 4 were not run.
