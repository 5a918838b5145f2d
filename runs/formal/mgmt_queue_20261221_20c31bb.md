# Request queue model rewritten to the slot toggles

Command: `make model` (runs `formal/run_murphi.sh`) on a clean checkout of commit
`20c31bb`, Rumur v2025.02.02 from the Debian package, generated C built with
`cc -O2 -mcx16`, 15 cores shared with eight place-and-route runs, five-minute limit per
model. Whole run about 4 minutes.

```
ok   mgmt_queue: passes, 19130640 states, 289798120 rules fired in 130s. (130 s wall)
ok   mgmt_queue_claim_at_end: fails as planted (frame written over an unreleased frame), 1273 states, 14156 rules fired in 0s.
ok   mgmt_queue_release_at_take: fails as planted (frame in service overwritten), 1706 states, 16816 rules fired in 0s.
ok   mgmt_queue_rx_reset_clears: fails as planted (frame written over an unreleased frame), 301 states, 2168 rules fired in 0s.
ok   mgmt_queue_older_kept: fails as planted (request served out of order or twice), 5491 states, 53006 rules fired in 0s.
ok   mgmt_queue_busy_kept: fails as planted (buffer busy only with a response in flight), 1614 states, 15829 rules fired in 0s.
make model: all models and planted bugs behave as expected
```

The bridge and deframer lines of the same run repeated the earlier record (7,542,852 and
2,630 states, every variant failing as planted). An earlier run of the same model file on
a machine without other jobs took 75 s, the figure in the documents. The checker searches
in parallel, so the state counts of the failing variants differ from run to run. The four
cover points of the queue model were hit: queue full, second slot older, eth_rx reset
during service and frame lost to an eth_rx reset.

The old model checked Gray-coded frame pointers, which the RTL does not have, so it
could not see that the engine kept the wrong slot as the older one. The rewrite models
the commit and release toggle of each slot, the engine's queued flags and older slot,
and the release of the queued slots while the engine sees an eth_rx reset.

Two runs of the rewrite failed before this one:

- The first run stopped after 26,452 states on "request served out of order or twice".
  Two frames ended in consecutive eth_rx ticks, so the engine saw both commits at once
  and took slot 0 first. A real frame lasts at least 72 eth_rx cycles against the three
  mgmt cycles of a commit crossing, so the model now lets a frame end only once the
  engine has seen every earlier commit. The documents list this among what the model
  leaves out.
- The release-at-take variant then passed (59 million states in 266 s), because a take
  and the step out of service fell in the same mgmt tick and the check in service never
  ran. The take now ends the tick's engine step, and the variant fails in 3,663 states.

| Variant | Before | After |
| --- | --- | --- |
| main model | fails after 26,452 states (two commits at once) | passes, 19,130,640 states |
| release at take | passes (check missed) | fails, frame in service overwritten |

Liveness is still not proved. The run does not bound the minimum reset length, so a frame
committed just before an eth_rx reset may be served, which the specification now allows.
