# Crossing check of the management and trace units

The routed crossing check of the full design had failed since the management and trace
units were connected. We reproduced its failures without a full route by running
`flow/ooc.py` on `fhc_mgmt` and `fhc_trace` (seed 1) with the detailed timing report, then
`flow/crossing_check.py` on each report. Out of context every reset request is a port, so
no reset arc carries a source clock there. To see the reset arcs of the management unit,
we also routed it once inside a wrapper (`mgmt_reset_wrap`, kept under `build/` and not in
the repository) that makes each domain's reset with `fhc_reset_sync` from one power-on
input and adds an sdram clock for `rst_sdram_n`.

```
python3 flow/ooc.py <unit> --out <build>/ooc_<before|after>
python3 flow/crossing_check.py <build>/ooc_<...>/<unit>_seed1/report.json
```

"Before" is `f7c5983`. "After" is `5b53780`, which is on top of the register bus
handshake change `e5399b6`.

## Cause and fix

Three data crossings went through logic:

- The engine took a slot's length with `length <= slot_length[head]`, a mux on the
  eth_rx length flops selected by mgmt state. Both lengths are now copied into mgmt flops
  every cycle and the mux reads the copies. A length is written with its commit toggle,
  so the copy has settled two mgmt cycles before the toggle is seen.
- `port_mac_valid` was a decode of `mac_hold`. It is now a flop, loaded with the decode
  of the next `mac_hold`, so it changes on exactly the same cycles as before.
- The mgmt synchronizer of the SDRAM reset was fed `!rst_sdram_n`. It now synchronizes
  `rst_sdram_n` and inverts after the second flop.
- In the trace unit the capture busy flag (`capturing || flushing`) went straight into
  its sdram synchronizer. It is now registered in core first, which adds one core cycle
  to a status that a trace read request already sees two or three sdram cycles late.

The reset arcs named in the full run (`response_mgmt_rst_n`, `queue_rx_rst_n`,
`engine.rx_up_synchronizer.meta_*`, `trace.ready_sync.rst_n`, `trace.joint_core_sync.stage`,
`register_handshake.source_up_sync.rst_n_*`) all end in stages of `fhc_reset_sync`. The
routed flop takes the name of whichever net yosys keeps for its output, often the port of
the block that uses the reset, so the old rule (cell name contains "reset") rejected
them. The check now finds the synchronizer by its wiring: a head flop with a constant data
input and a second flop fed by the head's Q, both cleared by the same net and with no
other timed input. `tests/flow/test_crossing_check.py` routes `tests/cases/flow/reset_pair.sv`
three ways. The project's synchronizer passes, while a reset into plain flops and a single
release flop both fail. With the old name rule the synchronizer case failed, and with a
planted rule that accepts every LSR arc the two bad cases passed. The check also gained
the 8 ns bound of `rgmii_rxc`.

## Results

| Run | Checker | Before | After |
| --- | --- | --- | --- |
| `fhc_mgmt` OOC | new | 21 (20 `engine.head_*`, 1 `port_mac_valid`) | 0 |
| `fhc_trace` OOC | new | 5 (4 `read_request.response_hold_*`, 1 `capture_busy`) | 0 |
| `mgmt_reset_wrap` | `f7c5983` | 26 | 4 (reset names) |
| `mgmt_reset_wrap` | new | 22 | 0 |

The four `response_hold` failures belong to `fhc_handshake`. Without the handshake change
`e5399b6`, the trace unit with only the busy fix still showed those four, and on
`5b53780` it shows none. The full run's mgmt to core arcs named `trace.capture_busy_*` and
`trace.ready_sync.meta_*` are the register bus handshake's held request read through the
trace access logic (the nets take their names from neighbouring cells), so they were
also the handshake's. The wrapper runs were made on the management RTL of `ad845eb`,
which `e5399b6` did not change.

Fmax of the same runs (MHz):

| Unit | Clock | Target | Before | After |
| --- | --- | --- | --- | --- |
| `fhc_mgmt` | eth_rx | 167 | 198.1 | 195.5 |
| `fhc_mgmt` | eth_tx | 167 | 196.2 | 188.4 |
| `fhc_mgmt` | mgmt | 83 | 128.5 | 128.8 |
| `fhc_trace` | core | 65.5 | 132.6 | 136.4 |
| `fhc_trace` | sdram | 131 | 141.5 | 142.6 |
| `fhc_trace` | mgmt | 83 | 135.8 | 136.9 |

`tb/unit/mgmt/run.sh`, `tb/unit/trace/run.sh` and `tools/lint.sh` passed after each RTL
change, and `tb/top/run.sh short` and `tb/top/run.sh trace_probes` passed without the
handshake change and again on `24ab505`.

A planted fault that gives slot 1 the length of slot 0 passed every mgmt unit case, because
the length only decides whether a write is long enough and no case queued a short write in
slot 1. The case `slot lengths` now does, and `tb/unit/mgmt/plant.sh "slot length"` catches
the fault. A full `tb/unit/mgmt/plant.sh` run caught all 28 faults.
Only seed 1 was run, and the full design was not routed again.
