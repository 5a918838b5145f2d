# Full-depth trace capture

We captured the whole 256-Mbit ring in the trace unit bench with refresh running and read
every word back through the readout path. The runs used commit `b4b8126` from a
`git archive` copy, with `full` and `wrap` side by side, each in its own build directory.
`make trace-full` at `5610edb`, whose RTL and bench are those of `b4b8126`, ran both cases
again one after the other in 634 s and gave the same figures.

```
OPT_FAST=-O2 tb/unit/trace/run.sh full
OPT_FAST=-O2 tb/unit/trace/run.sh wrap
tb/unit/trace/run.sh stall
make trace-full
```

The host was shared with other jobs (load about 25 on 15 cores), so the wall times are
those of a loaded machine. Each includes a Verilator build of about three minutes.

| Case | Simulated | Wall time | Words written | Words checked | `TRACE_OVERFLOW` | `TRACE_FIFO_HIGH` |
| --- | --- | --- | --- | --- | --- | --- |
| `full` | 313 ms | 547 s (357 s run) | 8,388,608 | 8,388,608 | 0 | 5 |
| `wrap` | 171 ms | 363 s (178 s run) | 8,396,616 | 12,288 | 0 | at most 25 (checked, not printed) |
| `stall`, `STALL_CYCLES=8` | 4 ms | 54 s (16 s run) | 69,736 | 69,733 | 268 | 512 |

## Full depth

The case arms probe 0 with source 0 and a post depth of 8,388,607, so the capture takes
exactly 8,388,608 words, one per core cycle with no gap in the engine input. It took
170.667 ms of prototype time. Every register is checked against the bench model, and
`TRACE_WORDS` reads 8,388,608 with the wrap bit set. All words are then read back in
requests of 256 and compared with what the bench saw the trace FIFO accept.

```
full: capture of 8388634 cycles took 170.667 ms
full: TRACE_FIFO_HIGH 5, TRACE_OVERFLOW 0
SDRAM: 50825 ACTIVE, 1048576 READ, 1048576 WRITE, 50825 PRECHARGE, 20485 AUTO REFRESH, 8388608 words written, 8388608 read, longest refresh gap 15.422 us
8388608 words compared, 0 not known, 0 refused by the FIFO, 0 ring words dropped
PASS tb_trace full
```

The SDRAM model counted 20,485 AUTO REFRESH commands over the whole run, which includes
the initialization and the readout after the capture. It does not count the capture's
share on its own. The longest gap between refreshes was 15.422 us, inside the 15.625 us
that 4,096 rows in 64 ms allow. The FIFO never held more than 5 words, against the 25
that the bench takes as the bound from the longest controller stall and the 512 it holds.

## Wrapped ring

The case arms probe 3 with the manual trigger and waits 8,393,608 cycles before the
trigger, so the ring wraps. After the 3,000-word post depth it reads back the 4,096
oldest words, the 4,096 words around the trigger and the 4,096 newest words.

```
wrap: oldest word at 8005, trigger at 5004
SDRAM: 27417 ACTIVE, 1584 READ, 1049577 WRITE, 27417 PRECHARGE, 11211 AUTO REFRESH, 8396616 words written, 12672 read, longest refresh gap 15.422 us
12288 words compared, 0 not known, 0 refused by the FIFO, 0 ring words dropped
PASS tb_trace wrap
```

## Slowed controller

With `STALL_CYCLES=8` the controller idles 8 cycles after every burst, so it drains at
most one word per core cycle and falls behind at every row change and refresh. A capture
of 70,001 words then loses 268 words at the full FIFO, and `TRACE_OVERFLOW` counts exactly
those. Every accepted word is read back in order.

```
stalled controller: 268 words refused, TRACE_OVERFLOW 268
69733 words compared, 0 not known, 268 refused by the FIFO, 0 ring words dropped
PASS tb_trace stall
```

## Not checked

The wrap case reads 12,288 of its words, not the whole ring. The refresh count of the
capture alone was not measured. Both long cases run from the bench's pad and SDRAM
models, not from a netlist.
