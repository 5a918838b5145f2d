# Planted faults

`table.csv` lists the faults that CI plants, one per row, each in its own copy of the tree.
`python3 tools/mutate.py draw CATEGORY --count N --seed S` draws rows: it picks a line at
random from the category's files, takes only a code line whose text is unique in its file,
and applies one operator from the fixed list of the file's kind. New rows are added at the
end, and the table is committed before they are run. `python3 tools/mutate.py run` shows
that each mutant builds and then fails the category's check, after running every check
on the unchanged tree. Logs go to `build/mutants/`.

| Category | Files | Check that must catch it |
| --- | --- | --- |
| `engine` | `rtl/engine/fhc_compressor.sv` | `tb/unit/compressor/run.sh` |
| `decompressor` | `rtl/engine/fhc_decomp_decoder.sv`, `fhc_decomp_datapath.sv`, `fhc_decompressor.sv` | `tb/unit/decompressor/run.sh` |
| `deframer` | `rtl/core/fhc_deframer.sv` | `tb/unit/core/run.sh` (loopback and model-frame benches) |
| `radio_rx` | `rtl/link/fhc_radio_rx_bridge.sv`, `fhc_radio_rx_core.sv`, `fhc_radio_rx_link.sv` | `tb/unit/link/run.sh` with one seed |
| `constraints` | `constraints/fhc_top.lpf` | `tools/pinplan/check_pins.py` |
| `flow` | `flow/gated_clock.py` | `pytest tests/flow` |

A mutant builds when Verilator lints the unit with it (the Python compiler for `flow`).
Each check compares its unit bit for bit with the model or with the data sent.

A row is found by its text, with whitespace ignored, so it survives edits elsewhere in the
file. Its line number only picks the nearest of several equal lines. The `status` column
records why a row is no longer run:

* `gone`: the line is no longer in the file (the run reports such a row until it is marked).
* `does not build`: the mutant fails its build.
* `equivalent`: the fault was shown to leave every output unchanged, as below. The row is
  run only when named (`--ids`), and another row was drawn in its category.

The run fails if a mutant survives, if an equivalent row is caught, if a check fails on the
unchanged tree, or if a category has no row left to run.

## Equivalent rows

| Row | Fault | Why no output can change |
| --- | --- | --- |
| 8 | decoder `queue_pending` resets to 1 | After a reset the decoder is muted, so no queue read is issued and the pointer stays at 0. The extra count only raises `queue_count` to 1 and writes `queue[4]`, and the first window switch loads `queue_count`, `queue[0..2]`, the pointer and the read address afresh before anything is decoded. `queue[4]` has no reset in the design either, so its content is not relied on. |
| 9 | deframer captures `raw_header` on any valid entry | `raw_header` is read only in the cycle after the valid entry 3, when `raw_valid` is set, and that entry loads it in both versions. Loads in other cycles are overwritten or never read. |
| 11 | radio RX link `low_next = !wrap \|\| FROM_LANE_9[lane_start]` | The mutant makes `row_low` one more than `row` after every word that starts below lane 9 without a wrap. The next word then starts on lanes 11 to 19 and writes none of lanes 0 to 9, so `row_low` is not used. A walk of the lane recurrences over a whole BF (350 words) finds no word that writes lanes 0 to 9 with a different row. |

## Rows that made a test stronger

Row 13 (the decompressor's bottom coefficient clamp compared with zero) survived every
model case, because no case brought a coefficient to within 7 of zero and stepped it down.
The model case `tests/cases/model/ramp_steep.json` does so on tap 5 and catches it.
Note that the clamps themselves cannot be reached: a coefficient moves by 8 at most 2,208
times in a symbol, so from its start value it stays within 68,587 of zero, far inside the
18-bit range.
