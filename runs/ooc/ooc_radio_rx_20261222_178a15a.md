# Out-of-context timing of the radio RX bridge, commit 178a15a

The core half of the radio RX bridge now also checks the first BF after an acquisition
for a FIFO backlog (one flop and a few gates more). The bridge was run through
`flow/ooc.py` on seeds 1 to 4, on a clean clone of `178a15a`, two jobs at a time beside a
four-seed place and route run and top-level cases.

```
python3 flow/ooc.py fhc_radio_rx_bridge --seed N --out build/ooc/seedN
```

| Seed | clk_radio_rx (MHz) | clk_core (MHz) | Link-half critical path |
| --- | --- | --- | --- |
| 1 | 184.0 | 119.5 | 1.22 ns logic, 4.21 ns routing |
| 2 | 188.9 | 124.1 | 1.58 ns logic, 3.71 ns routing |
| 3 | 183.5 | 110.7 | 1.22 ns logic, 4.23 ns routing |
| 4 | 197.6 | 116.5 | 1.70 ns logic, 3.37 ns routing |

Targets: 200.0 MHz for clk_radio_rx (150 MHz with a third in hand) and 65.5 MHz for
clk_core. Size on every seed: 2,830 COMB, 1,158 FF, 140 RAMW (2,823, 1,157 and 140 at
`1552163`).

The core half meets its aim on every seed. The link half misses 200 MHz on all four seeds;
its RTL is the same as at `1552163`, where seed 1 reached 203.1 MHz, and as in
`runs/ooc/ooc_radio_rx_20261221.md` (183.8 and 201.4 MHz on seeds 1 and 2). On seed 3 the
critical path runs from a link-half register through the alignment logic to the write
enable of the beat RAM of lane 9, with 4.23 ns of its 5.45 ns in routing, so the figure
follows the placement of the 44 beat RAM banks. README known issue 18 carries this. In
the whole design the link clocks met 178.64 MHz or more against 150.01 at `1552163`; the
figures of `178a15a` are in `runs/pnr/pnr_20261222_178a15a.md`.
