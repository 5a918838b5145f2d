# Equivalent planted faults

A row listed as equivalent stays in `table.csv` and is not run in CI
(`python3 tools/mutate.py run --ids N` runs it). Each one below was shown to leave every
output unchanged, and another row was drawn in its category.

| Row | Fault | Why no output can change |
| --- | --- | --- |
| 8 | decoder `queue_pending` resets to 1 | After a reset the decoder is muted, so no queue read is issued and the pointer stays at 0. The extra count only raises `queue_count` to 1 and writes `queue[4]`, and the first window switch loads `queue_count`, `queue[0..2]`, the pointer and the read address afresh before anything is decoded. `queue[4]` is never reset in the design either, so its content is not relied on. |
| 9 | deframer captures `raw_header` on any valid entry | `raw_header` is read only in the cycle after the valid entry 3, when `raw_valid` is set, and that entry loads it in both versions. Loads in other cycles are overwritten or never read. |
| 11 | radio RX link `low_next = !wrap \|\| FROM_LANE_9[lane_start]` | The mutant makes `row_low` one more than `row` after every word that starts below lane 9 without a wrap. The next word then starts on lanes 11 to 19 and writes none of lanes 0 to 9, so `row_low` is not used. A walk of the lane recurrences over a whole BF (350 words) finds no word that writes lanes 0 to 9 with a different row. |
