# Out-of-context timing of the management unit

The four management units were run through `flow/ooc.py` (the full flow's synthesis
steps, then `nextpnr-ecp5 --out-of-context --placer static`) on seeds 1 and 2, all eight
runs side by side, each from a clean checkout of the commit named.
Targets are a third above the clocks, 167 MHz for eth_rx and eth_tx and 83 MHz for mgmt.

```
python3 flow/ooc.py <unit> --seed <1|2> --out <build>/ooc_<unit>
```

## Runs

We ran the units three times:

- On `7cd5811`, before the management fixes. Every unit met its target.
- On `20c31bb`, after the fixes MG-1 to MG-3. The receiver alone fell to 164.6 MHz on
  seed 2. The port MAC fix had given its address register and load-flag synchronizer
  the queue reset, which changed the mapping slightly (253 to 256 COMB cells), and the
  critical path was a byte enable of the receive state (`1.65 ns logic, 4.42 ns
  routing`). It ran from `length` through the 1,518-byte compare, six LUTs deep, into a
  clock enable of the frame registers.
- After that change (`95f62d5`), every unit meets its target on both seeds.

The cause in the receiver was one wide enable built from comparisons on the byte count.
We made the count tests into flops and kept the behaviour:

- `length_full` is a flop that is set when the count reaches 1,518, in place of the
  11-bit compare.
- A one-hot `header_byte` marks bytes 0 to 13, so the destination and EtherType tests no
  longer compare the count.
- The destination is compared with `mac_window`, a copy of the port MAC taken at the SFD
  and shifted one byte per byte received, in place of a 6:1 byte mux on the count. The
  specification now states that the address held at the SFD is the one that counts.

With only `length_full`, the receiver alone reached 182.4 and 171.0 MHz. With the header
flags as well, it reached 241.8 and 244.6 MHz, but inside the whole unit eth_rx fell to
158.1 MHz on seed 2:

```
Warning: Max frequency for clock 'clk_eth_rx': 158.10 MHz (FAIL at 167.00 MHz)
```

That path started at the received byte and ran through the SFD compare into the enables
that load the new 48-bit MAC copy (`1.48 ns logic, 4.85 ns routing`). The preamble and
SFD bytes are now decoded before the input register, so the SFD is one LUT from flops:

```
Info: Max frequency for clock 'clk_eth_rx': 200.44 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_eth_tx': 195.20 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_mgmt': 125.57 MHz (PASS at 83.00 MHz)
```

The remaining eth_rx path (`1.29 ns logic, 3.69 ns routing`) runs from `length` to the
frame-end checks. The eth_tx path is the response buffer's read port into the transmit
word (`4.26 ns logic, 0.86 ns routing`, most of it the EBR output). The mgmt path runs
from the arbiter's access address through the counter select and the mgmt register read
mux into the write data of the response buffer. The transmitter and
the engine did not change. After each change the unit testbench passed.

## Before and after

Fmax in MHz on seeds 1 / 2. COMB and FF are TRELLIS_COMB and TRELLIS_FF cells.

| Unit | Clock | Target | `7cd5811` | `20c31bb` | `95f62d5` |
| --- | --- | --- | --- | --- | --- |
| fhc_mac_rx | eth_rx | 167 | 188.5 / 200.6 | 169.3 / **164.6** | 250.8 / 243.0 |
| fhc_mac_tx | eth_tx | 167 | 203.7 / 200.4 | 203.7 / 200.4 | 203.7 / 200.4 |
| fhc_mgmt_engine | mgmt | 83 | 170.9 / 185.7 | 162.1 / 171.8 | 162.1 / 171.8 |
| fhc_mgmt | eth_rx | 167 | 181.3 / 178.9 | 179.0 / 178.9 | 198.1 / 200.4 |
| fhc_mgmt | eth_tx | 167 | 194.4 / 193.2 | 193.2 / 195.7 | 196.2 / 195.2 |
| fhc_mgmt | mgmt | 83 | 120.9 / 126.6 | 127.9 / 127.5 | 128.5 / 125.6 |

| Unit | COMB `7cd5811` | COMB `95f62d5` | FF `7cd5811` | FF `95f62d5` | EBR | MULT18 |
| --- | --- | --- | --- | --- | --- | --- |
| fhc_mac_rx | 253 | 270 | 195 | 260 | 0 | 0 |
| fhc_mac_tx | 259 | 259 | 132 | 132 | 0 | 0 |
| fhc_mgmt_engine | 508 | 513 | 184 | 184 | 0 | 0 |
| fhc_mgmt | 2,368 | 2,370 | 1,141 | 1,206 | 3 | 0 |

Seeds 3 and 4 of `fhc_mgmt` on the final RTL also pass: 191.8 / 193.8 / 130.8 MHz and
188.6 / 196.2 / 119.5 MHz (eth_rx / eth_tx / mgmt).

## Against the estimate

The requirements estimate the management MAC and register bus at 2,500 LUTs and 4 RAMs.
The unit maps to 2,370 COMB cells, 5 % under the estimate, and 3 DP16KD. The request
queue (4,096 bytes) takes two EBRs and the response buffer (2,048 bytes, for frames of up
to 1,518 bytes) takes one, so one RAM of the estimate is unused. The receiver fix costs 17
COMB cells and 65 flops, most of them the 48-bit MAC copy.

## Not checked

The runs time each unit alone. The crossings between eth_rx, eth_tx and mgmt are cut in
these runs, so their routed delays are checked only in the full flow's crossing check,
which was not run here. Hold was not reported separately, and the full design was not
placed and routed with these changes.
