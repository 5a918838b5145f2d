# Full-slot top-level case, commit 871dae0

`make top-slot` (Verilator, chip level) on a clean clone of commit `871dae0`. The case is
one LTE slot of 64 AxC: 1,920 BFs (seven symbols, the first of 276 BFs) from BF number
19,200, ratio 2 changed to ratio 4 at BF 1,000, with the radio and fronthaul link clocks
offset between -80 and +60 ppm and the radio clock drifting. The run took 3 minutes
(84 s of simulation).

```
slot.json: 1920 BFs from 19200, 960 frames, overflow [0, 0, 0, 0, 0, 0, 0, 0], downlink muted BFs 0
radio TX: 1920 BFs checked, 14 skipped, 14 muted, 0 error words
fh TX: 968 frames seen, 960 checked, 5 skipped, 5 discard, largest segment 2134 bits
fh peer: 965 frames sent, 0 dropped, 0 corrupted, 0 cut frames received
latency at the pins: uplink 463.3 to 464.9 (960 frames), downlink 552.2 to 553.8 (960 windows)
TESTBENCH PASSED: normal
```

Every fronthaul frame and every radio TX BF of the slot matched the model bit for bit in
both directions. The launch-schedule check held over the whole slot (every frame start
256 cycles after the previous one, within 2 cycles), and the latency registers agreed
with the pin measurement within the bench tolerance. The skipped radio TX BFs and fronthaul frames came before the case's first BF (the bench
requires every such frame to be a discard window), and the muted count is taken from the
mute flag of every radio TX marker, including those before the case starts.
The largest segment, 2,134 bits, stays below the cap of 2,288 bits.
