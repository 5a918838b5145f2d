# Frames running dry at a small LAUNCH_OFFSET, lower limit raised to 30

At `LAUNCH_OFFSET` 14 a window with segments of 540, 711, 2,287, 540, 2,283, 2,279, 2,182
and 875 bits left with every word from engine 2's segment on at zero, under a bad FCS and
counted in `FH_TX_UNDERRUN`. Each copy stream of the framer moves one 72-bit ring word per
cycle, and the send takes a segment only once all of it is copied. A capped segment takes
32 cycles. At a small offset the link started on the header and the two short segments
and drained them before engine 2's copy ended, so the TX link half padded the frame.

The register's lower limit is now 30 (`rtl/core/fhc_core_regs.sv`). The specification
derives 28.8 cycles for the worst case with the link 100 ppm fast (Compressor and framer,
Lower limit of the launch offset). The framer RTL is unchanged.

## Testbench

`tb/unit/core/tb_framer_vectors.sv` gained `+paced`, which passes the framer's entries
through `fhc_fh_tx_bridge` with the fronthaul TX clock at 150.015 MHz against a core clock
of 49.150 MHz, and fails on any underrun, any bridge drop or a frame count that differs
from the frames compared. With `+lowest_offset` it writes 0 to `LAUNCH_OFFSET` of an
`fhc_core_regs` instance and runs the framer at the stored value. The case
`tests/cases/framer/copy_lead.json` (vectors from `tb/unit/core/framer_windows.py`) holds
the window above, the window of the long run (1,582, 2,027, 1,445 and 2,280 bits for
engines 0 to 3), short segments then a capped one in each stream, the worst cases of the
derivation and 120 random windows, 137 windows in all.

| Register block | Offset run | Result |
| --- | --- | --- |
| `0741e4b` (lower limit 3) | 3 | fail, 20 underruns, the first in window 0 |
| this change (lower limit 30) | 30 | pass, 137 frames compared, 0 underruns |

```
before: build/vec/copy_lead: 137 windows at LAUNCH_OFFSET 3, 137 frames compared, 0 missing, 0 dropped, 0 mismatches
before: paced link: 137 frames sent, 20 underruns, 0 dropped by the bridge
after:  build/vec/copy_lead: 137 windows at LAUNCH_OFFSET 30, 137 frames compared, 0 missing, 0 dropped, 0 mismatches
after:  paced link: 137 frames sent, 0 underruns, 0 dropped by the bridge
```

## Offset sweep

The same bench at fixed offsets (`+launch_offset=N`, no register block), windows with an
underrun:

| Windows | Offsets with underruns | None from |
| --- | --- | --- |
| `copy_lead` window 0 (window of BF 1922 above) | 3 to 18 | 19 |
| `copy_lead` window 1 (long-run window) | 3 to 22 | 23 |
| `copy_lead` window 4 (three 360-bit segments, then capped in stream 0) | 3 to 24 | 25 |
| `copy_lead` windows 7 to 9 (segments of 0 to 181 bytes, then 2,161 to 2,288 bits) | 3 to 27 | 28 |
| `copy_lead` windows 2 and 3 (empty segments, then a capped one in each stream) | none | 3 |
| `copy_lead` windows 11 to 14 (2,024 to 2,168-bit segments ahead of a capped one) | none | 3 |
| 3,000 windows, a capped segment after random lengths in one stream | 20 to 27 tested, 13 windows at 27 | 28 (28 to 34 tested) |
| 16,000 windows, 150 to 700 bytes split over the segments ahead of a capped one | none at 27 to 30 | |
| 16,000 windows, 90 to 200 bytes ahead of a capped one | none at 26, 28, 30 and 32 | |
| 4,000 windows, uniform and pair-boundary lengths | 3 windows at 26 | 28 (28, 30 tested) |

The random sets were generated outside the repository with the same vector script and are
not kept. Windows 2 and 3 never run dry, because their frames have fewer than 13 entries
ahead of the capped segment and the link waits for it. Windows 11 to 14 never run dry,
because the copy of their long first segments also holds back the link's start. The derivation leaves that out, which is
why its 28.8 cycles lie above the 27 seen here. Window 4 fails at the frame end: after
engine 3 the send takes 12 cycles for the CRC and FCS and one more for each one-byte
segment, and the last entry reached the FIFO 3.2 cycles after the link needed it.

## Other runs

At chip level in Verilator (`tb/top/run.sh CASE verilator chip`) and in `tb/unit/core/run.sh`
on this change:

| Run | Result |
| --- | --- |
| `tb/unit/core/run.sh` | pass, 19 of 19 |
| `tb/unit/core/run.sh` with `CORE_RTL` holding `rtl/core` of `0741e4b` | fail: `tb_core_timing` (writes of 0, 3 and 29 read back 3, 3 and 29 against 30) and `tb_framer_vectors_copy_lead` (20 underruns), the other 17 pass |
| `short` | pass |
| `registers` | pass, writes of 0 and 29 read back 30, frames at 461.2 and 461.4 cycles at the pins with `UL_LATENCY_LAST` 461, spacing 255.9 |
| `launch_offset` | pass |
| `launch_offset_idle` | pass, the write of 3 stores 30 |
| `make lint` | clean |

The top-level cases were not run on the RTL before the change, nor at FPGA level, and no
other directed case was rerun. No out-of-context run was made, because no logic changed
beyond the clamp constant.
