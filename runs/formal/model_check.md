# Protocol model check

Command: `make model` (runs `formal/run_murphi.sh`), Rumur v2025.02.02, generated C built
with `cc -O2 -mcx16`, 15 cores, five-minute limit per model. Whole run about 2.5 minutes.

```
ok   bridge: passes, 7542852 states, 63574004 rules fired in 93s. (93 s wall)
ok   bridge_reset_one_side: fails as planted (write while the core half is held), 503 states, 2772 rules fired in 0s.
ok   bridge_no_peer_hold: fails as planted (write while the core half is held), 22 states, 60 rules fired in 0s.
ok   bridge_synchronous_assert: fails as planted (write while the core half is held), 397 states, 1428 rules fired in 0s.
ok   bridge_monitor_edge_held: fails as planted (resumes after clock loss" not hit), 5080004 states, 42815860 rules fired in 12s.
ok   deframer: passes, 2630 states, 45148 rules fired in 0s. (0 s wall)
ok   deframer_spec_sizes: passes, 6543 states, 220254 rules fired in 1s. (1 s wall)
ok   deframer_commit_before_fcs: fails as planted (played window is not the committed window), 695 states, 5692 rules fired in 0s.
ok   deframer_tag_kept: fails as planted (played window is not the committed window), 6240 states, 100488 rules fired in 0s.
ok   deframer_tag_kept_on_write: fails as planted (played window is not the committed window), 701 states, 7060 rules fired in 0s.
ok   deframer_two_slots: fails as planted (deframer writes the slot being played), 393 states, 2735 rules fired in 0s.
make model: all models and planted bugs behave as expected
```

The first bridge model had only the core side wait for the peer's release. Flipping the
hold rule then still passed, because the link side never checked the core. Both sides
now wait, and the variant fails as it should.

The first deframer runs stopped on Rumur range errors in `W - OFFSET` and in the tick
distance, where an intermediate difference went negative. The sums were reordered so that
every intermediate value stays in range.

| Model | Before | After |
| --- | --- | --- |
| bridge, hold rule removed | passes (check missed) | fails, write while the core half is held |
| deframer | range error after 40 states | 2,630 states, pass |

The script was also seen to fail when a planted bug is not caught: a copy with the late
check removed, expected to fail, gave `FAIL deframer_no_late_check: planted bug not caught`
and `make model: FAILED` (exit 1). The late margin is below the model's 64-cycle tick, so
that rule is left to the testbench. Liveness is proved only for the two main models, and
recovery after a clock loss without another reset is shown as a reachable path.
