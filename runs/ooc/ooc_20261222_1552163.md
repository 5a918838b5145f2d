# Out-of-context timing after the RX backlog and read-schedule repairs, commit 1552163

The radio RX bridge (its core half now drops a BF read behind a FIFO backlog while the
uplink is not acquired), the core timing unit (the read schedule starts at once when a
lost link gives up its pending start) and the register block (the new `LAUNCH_OFFSET`
lower limit) were run through `flow/ooc.py` on seed 1, on a clean clone of `1552163`,
three jobs side by side with a place and route run and top-level cases on the machine.

```
python3 flow/ooc.py fhc_radio_rx_bridge --seed 1 --out build/ooc/fhc_radio_rx_bridge
```

| Unit | Clock | Fmax (MHz) | Target (MHz) | COMB | FF | RAMW |
| --- | --- | --- | --- | --- | --- | --- |
| radio RX bridge | clk_radio_rx | 203.1 | 200.0 | 2,823 | 1,157 | 140 |
| radio RX bridge | clk_core | 111.1 | 65.5 | | | |
| core timing | clk | 76.6 | 65.5 | 1,358 | 456 | 16 |
| core registers | clk | 102.6 | 65.5 | 3,401 | 1,232 | 32 |

Every unit meets its out-of-context aim on this seed. The radio RX link half has the same
RTL as in `runs/ooc/ooc_radio_rx_20261221.md`, where seed 1 reached 183.8 MHz and seed 2
201.4 MHz. The bridge grew by 15 logic cells and 2 flops in the core half, which moved the
placement, so the link half's figure varies with placement rather than with this change.
Seed 2 was not run.
