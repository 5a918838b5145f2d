# Trace unit out of context

We timed `fhc_trace` alone through `flow/ooc.py` at commit `5610edb`, seeds 1 and 2 side
by side, against 65.5 MHz for clk_core, 131 MHz for clk_sdram and 83 MHz for clk_mgmt.
Every clock meets its target on both seeds, and clk_sdram has 7 % to spare. The older
commits in the table were run the same way from a `git archive` copy of each.

```
python3 flow/ooc.py fhc_trace --seed 1 --out build/ooc_trace
python3 flow/ooc.py fhc_trace --seed 2 --out build/ooc_trace
```

| Commit | Seed | clk_core (MHz) | clk_sdram (MHz) | clk_mgmt (MHz) | COMB | FF | EBR | MULT18 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `709926f` | 1 | 136.5 | 128.4 | 147.0 | 3,088 | 1,597 | 2 | 0 |
| `709926f` | 2 | 132.6 | 124.3 | 146.0 | 3,088 | 1,597 | 2 | 0 |
| `bfc4ea4` | 1 | 136.3 | 148.2 | 150.6 | 3,053 | 1,597 | 2 | 0 |
| `bfc4ea4` | 2 | 142.5 | 136.0 | 145.6 | 3,053 | 1,597 | 2 | 0 |
| `7cd5811` | 1 | 134.6 | 140.0 | 155.7 | 3,073 | 1,597 | 2 | 0 |
| `7cd5811` | 2 | 128.3 | 139.5 | 154.0 | 3,073 | 1,597 | 2 | 0 |
| `5610edb` | 1 | 132.6 | 141.5 | 135.8 | 3,111 | 1,612 | 2 | 0 |
| `5610edb` | 2 | 136.1 | 140.5 | 146.9 | 3,111 | 1,612 | 2 | 0 |

Seeds 3 and 4 at `5610edb` gave clk_sdram 146.5 and 135.6 MHz (clk_core 127.5 and 137.7,
clk_mgmt 143.5 and 146.3). `ooc.py` exited with 1 on both seeds of `709926f` and with 0 on
every other run above.

## Cause and fix

The 124 to 128 MHz that clk_sdram reached at `709926f` came from the readout keep mask.
The controller formed `next_take` as the smaller of `8 - read_skip` and `read_remaining`
through one carry chain, added it to `read_skip` through a second and compared each bit
position with the sum. The critical path ran from the `read_remaining` and `read_skip`
flops through both chains into `burst_keep`.

Commit `bfc4ea4` on main forms each keep bit from the remaining count directly: a bit is
kept when it is at or above the skip and either the count is 8 or more or its low three
bits exceed the bit's offset from the skip. Only a 3-bit compare is left. We proved the
two forms equal for every skip and count with Yosys (`sat -prove`, a scratch module holding
both expressions, SUCCESS), and the same proof failed when `>` was planted as `>=`. The
scratch module was not committed. The trace unit bench (`unaligned`, 40 reads at random
unaligned addresses and counts) passes on it.

Commit `bfc4ea4` alone brings clk_sdram to 148.2 and 136.0 MHz, so it is the fix. It
was already on main (`7cd5811`), so no further RTL change was made for timing. The arm
during a flush (`b4b8126`) added 38 COMB cells and 15 flops for the count of last words
in flight and the last-burst pipe, and clk_sdram moved by less than 2 MHz.

| Run | clk_sdram critical path | Logic / routing (ns) | Total (ns) |
| --- | --- | --- | --- |
| `709926f` seed 2 | `read_remaining` and `read_skip`, two carry chains, into `burst_keep` | 3.30 / 4.75 | 8.05 |
| `5610edb` seed 2 | write gather control (`gather_take`) through the FIFO's show-ahead pop into the read pointer's empty flag | 2.02 / 5.10 | 7.12 |
| `5610edb` seed 1 | write gather control into the enable of `buffer_data` | 1.65 / 5.41 | 7.07 |

The remaining path is mostly routing. If it must go further, the trace FIFO pop can be
decoupled from `gather_take` with a second stage register.

## Resources against the estimate

The requirements give trace capture 3,500 LUTs, 4 RAMs and no multiplier. At `5610edb`
the unit takes 3,111 COMB cells (2,537 LUT4, 179 CCU2C and 19 DPR16X4 in the synthesis
report), 1,612 flops, 2 DP16KD and no multiplier. The two block RAMs are the 512 x 34 trace
FIFO and the 512 x 32 readout FIFO. The probe 1 queue and the write gather buffers are in
LUT RAM and flops. Both figures are within the estimate.

## Not checked

These are out-of-context figures with no I/O placement. The SDRAM pad path and the
crossings are timed only in the routed runs of the whole design, which were not repeated
here.
