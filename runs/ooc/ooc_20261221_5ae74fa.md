# Out-of-context timing of every unit, commit 5ae74fa

Every unit of `flow/ooc.py` was run on seed 1, all fifteen side by side, on a clean clone of
commit `5ae74fa`, while two full place and route runs and a netlist simulation shared the
machine. Targets are a third above each clock: 65.5 MHz for core, 200 MHz for the link
halves, 167 MHz for eth_rx and eth_tx, 83 MHz for mgmt and 131 MHz for sdram. The
"e1c312d" column gives `ooc_20261220_e1c312d.md` for the units that existed then.

```
python3 flow/ooc.py <unit> --seed 1 --out build/ooc
```

| Unit | Clock | Fmax (MHz) | Target | COMB | FF | EBR | MULT18 | COMB at e1c312d |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| compressor (one of 8) | core | 84.5 | 65.5 | 2,607 | 2,164 | 8 | 7 | 2,466 |
| decompressor (one of 8) | core | 73.9 | 65.5 | 2,677 | 2,879 | 8 | 7 | 2,574 |
| framer | core | 125.1 | 65.5 | 4,995 | 1,521 | 4 | 0 | 5,086 |
| deframer | core | 74.8 | 65.5 | 4,236 | 2,438 | 3 | 0 | 3,484 |
| timing and control | core | 77.8 | 65.5 | 1,295 | 455 | 0 | 0 | 1,297 |
| core registers | core | 104.3 | 65.5 | 3,270 | 1,215 | 0 | 0 | |
| radio RX bridge | radio_rx / core | 217.1 / 113.1 | 200 / 65.5 | 2,071 | 1,081 | 0 | 0 | 1,973 |
| radio TX bridge | radio_tx / core | 235.2 / 106.1 | 200 / 65.5 | 1,940 | 523 | 0 | 0 | 1,874 |
| fronthaul RX bridge | fh_rx / core | 220.4 / 203.9 | 200 / 65.5 | 1,016 | 583 | 0 | 0 | 931 |
| fronthaul TX bridge | fh_tx / core | 214.0 / 132.0 | 200 / 65.5 | 980 | 644 | 0 | 0 | 393 |
| trace unit | core / sdram / mgmt | 136.4 / 142.6 / 136.9 | 65.5 / 131 / 83 | 3,057 | 1,647 | 2 | 0 | |
| management unit | eth_rx / eth_tx / mgmt | 198.6 / 197.9 / 123.2 | 167 / 167 / 83 | 2,376 | 1,227 | 3 | 0 | |
| MAC receiver | eth_rx | 224.1 | 167 | 273 | 260 | 0 | 0 | |
| MAC transmitter | eth_tx | 203.7 | 167 | 259 | 132 | 0 | 0 | |
| register access engine | mgmt | 163.1 | 83 | 507 | 204 | 0 | 0 | |

Every unit meets its target. The closest are the decompressor (13 % above its target),
the deframer (14 %), the trace unit's sdram clock (9 %) and the fronthaul TX link half
(7 %). The deframer grew by 752 cells for the second write port and the slot owner rule,
and the fronthaul TX bridge by 587 for the start word, its length and the sent-frame
report. The management unit's total includes its MAC halves and engine.

Only seed 1 was run here. Seeds 1 and 2 of the management and trace units are in
`ooc_mgmt_20261221_95f62d5.md` and `ooc_trace_20261221_5610edb.md`, and of the register
block in `ooc_core_regs_20261221_4500263.md`.
