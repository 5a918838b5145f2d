# Core register block out of context

We timed `fhc_core_regs` alone through `flow/ooc.py` against 65.5 MHz for clk_core, seeds 1
and 2, at three commits. `8a08ebb` is the block with one flop counter per event, `d4572e5`
keeps the counters in LUT RAM and `4500263` also drops the multiplier of the AxC step
offset select. Each commit was run from a `git archive` copy.

```
python3 flow/ooc.py fhc_core_regs --seed 1 --out build/ooc_dsp
python3 flow/ooc.py fhc_core_regs --seed 2 --out build/ooc_dsp
```

| Commit | Seed | clk (MHz) | COMB | FF | RAMW | MULT18 |
| --- | --- | --- | --- | --- | --- | --- |
| `8a08ebb` | 1 | 141.1 | 5,114 | 1,930 | 0 | 1 |
| `8a08ebb` | 2 | 160.7 | 5,114 | 1,930 | 0 | 1 |
| `d4572e5` | 1 | 101.7 | 3,469 | 1,215 | 32 | 1 |
| `d4572e5` | 2 | 104.8 | 3,469 | 1,215 | 32 | 1 |
| `4500263` | 1 | 104.3 | 3,270 | 1,215 | 32 | 0 |
| `4500263` | 2 | 105.0 | 3,270 | 1,215 | 32 | 0 |

`ooc.py` exited with 0 on all six runs.

## Cause and fix

The 30 event counters were 960 flops, each with its own 33-bit adder, saturation and clear
multiplexer, and a 30-way 32-bit read multiplexer behind them. The totals now sit in a
30 by 32 LUT RAM (`fhc_regfile_2clk`, held twice so that the visit and a register read
each have a read port). Every counter gathers its increments in a 7-bit pending sum, and
one saturating adder visits a counter per cycle in turn and folds its pending sum into
the RAM word. A visit comes every 30 cycles and an increment is at most 3, so a pending
sum never exceeds 90. A clearing write sets a per-counter flag that makes the RAM word
count as zero until the next visit, and reset sets every flag, so the RAM needs no reset.

The AxC step offset registers were selected with a part-select at 24 times the word
index, which Yosys mapped to a MULT18X18D. A loop over the eight slots gives the same
selection without it.

Yosys alone (`read_slang -D SYNTHESIS <chip files> --top fhc_core_regs; synth_ecp5
-nowidelut -top fhc_core_regs; stat`):

| Commit | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | MULT18X18D |
| --- | --- | --- | --- | --- | --- |
| `8a08ebb` | 3,223 | 748 | 1,930 | 0 | 1 |
| `d4572e5` | 2,214 | 404 | 1,215 | 32 | 1 |
| `4500263` | 2,031 | 403 | 1,215 | 32 | 0 |

The whole design went through `flow/synth.sh` and `nextpnr-ecp5 --pack-only` (with
`constraints/fhc_top.lpf`) at each commit:

| Commit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | MULT18X18D |
| --- | --- | --- | --- | --- |
| `8a08ebb` | 69,612 (83 %) | 50,815 | 570 | 113 |
| `d4572e5` | 68,086 (81 %) | 50,100 | 602 | 113 |
| `4500263` | 67,956 (81 %) | 50,100 | 602 | 112 |

The critical path now runs from the visit pointer through the RAM read multiplexer and
the shared adder into the RAM write data:

```
Info:   clk-to-q  0.40  0.40 Source access_slot_LUT4_Z_3_D_..._TRELLIS_FF_Q.Q
Info:                          Sink access_ram.memory.0.0$DPRAM_COMB1.WD
Info: 3.07 ns logic, 6.52 ns routing
```

It still leaves 59 % over the target. A register between the RAM read and the adder would
lengthen the visit to two cycles if more is needed.

## Equivalence

`tb/unit/core/tb_core_regs_counters.sv` runs the new block beside the block of
`8f7b5c0` taken from history at build time, at counter widths 32 and 8, for 1,000,000
cycles with random increments (runs of 3 per cycle included), reads in up to every cycle,
clearing writes, random writes to the other registers and asynchronous resets. Every
output is compared on every cycle. The seed 1 run compared 1,000,003 cycles at each width
with no mismatch, saw 445,697 reads at all ones at width 8, 31,459 clears with an
increment in the same cycle and 1,764 clears in the visit cycle of their counter. Seeds 2, 3
and 4 at 2,000,000 cycles each also passed with no mismatch. It
failed, as it must, with each of these planted in turn: the increment dropped on a clear,
the pending sum one bit short, the saturation removed (seen at width 8 only) and the AxC
select moved by one slot.

On the tree of `4500263`, `tools/lint.sh` is clean, `tb/unit/core/run.sh` and
`tb/unit/reset/run.sh` pass, and the top-level cases `registers`, `short`,
`radio_rx_errors`, `cap_slow_link`, `domain_resets` and `reg_reset_sweep` pass at chip level
in Verilator.

## Not checked

`tb/unit/core/plant.sh` at `09c23de` caught the three new counter faults (6, 4 and 4
failing tests) and the six older faults it could plant, but it exits with 1, because the
line of the "late frame margin" fault is no longer found in `fhc_deframer.sv`. That line
was left as it is. Full place and route of the whole design was not run, so the routing
time and congestion after the change are not known.
