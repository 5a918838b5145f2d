# Full place and route, commit cf52bc2

Synthesis and place and route of the whole design at commit `cf52bc2`, on four seeds side
by side, with `--placer static`, router2 and `--timing-allow-fail`. The edge floorplan is
left out (see below). Synthesis took 12.5 minutes.

```
FULL=build/full2 SEEDS="1 2" PNR_EXTRA="--timing-allow-fail --router router2" flow/full.sh
SEED=N PLACER=static FLOORPLAN=" " SYNTH=build/full2/synth OUT=build/full2/pnr/seedN_nofp_static \
  PNR_EXTRA="--timing-allow-fail --router router2" flow/pnr.sh
```

| Resource | Used | Device | Estimate in the requirements |
| --- | --- | --- | --- |
| TRELLIS_COMB | 78,120 | 83,640 (93 %) | 52,400 LUTs |
| TRELLIS_FF | 54,604 | 83,640 (65 %) | |
| DP16KD | 148 | 208 (71 %) | 152 |
| MULT18X18D | 105 | 156 (67 %) | 112 |
| TRELLIS_IO | 117 ports | 365 | about 150 pins |

## Floorplan

With `flow/floorplan.py` (radio bridges in columns 2 to 40, fronthaul bridges in columns
100 to 124) the static placer reached strict legalisation on all four seeds of the first
attempt and stayed there for over 50 minutes, and the analytical placer stopped with:

```
ERROR: Unable to find legal placement for cell 'chip.radio_rx_bridge.fifo.storage.memory.0.45_DO_1_CCU2C_B0_A0_LUT4_Z_D_LUT4_Z' of type 'TRELLIS_COMB' after 109764403 attempts
```

The same netlist without the regions legalised at once, so the regions are left out by
default.

## Placement (before routing)

Fmax estimated by the placer, in MHz, against 49.15 for core and 150.01 for the links:

| Seed | core | radio_rx | radio_tx | fh_rx | fh_tx | mgmt | SA time (s) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 56.97 | **142.63** | 200.88 | **114.34** | 248.20 | 152.30 | 1,249 |
| 2 | 50.97 | **147.99** | 234.14 | **147.60** | 179.24 | 181.42 | 1,261 |
| 3 | 56.12 | 152.18 | 220.70 | **96.59** | 224.32 | 102.15 | 1,331 |
| 4 | 54.18 | 177.46 | 264.06 | 156.18 | 153.75 | 137.97 | 1,043 |

The core clock, which failed at 37.16 MHz in the first run, now passes on every seed. The
RX link halves are the weak clocks without the floorplan, because nothing keeps them next
to their gearing cells at the pins.

## Routing

Router2 did not converge on this netlist. On seed 1 the overused wires fell from 111,652
to 10,413 in 13 iterations and then rose again to 15,520 by iteration 21. Seeds 2 and 4
stood at 13,516 and 16,888 after 9 iterations and seed 3 at 36,978 after 4, about an hour
after the start of each run.

```
Info:     iter=13 overused=10413
Info:     iter=21 wires=1601446 overused=15520 overuse=15692 archfail=NA
```

Router1, which routed the first netlist in 70 minutes, was started on seed 1 of this one
(`build/full2/pnr/seed1_router1`) and was still placing when this record was written. No
routed timing, bitstream or placement picture of this commit exists yet, so the routed
delays of the crossings were not checked on it. The cause of the congestion is the 93 %
logic fill, so the fix is to cut logic (framer and deframer first, see
`runs/ooc/ooc_20261220_9b5d3e5.md`) or to bring back a floorplan with regions that the
legaliser can fill.

Router1 later routed the same RTL, at commit `871dae0`, on seed 1 with every clock met
(`pnr_20261220_871dae0.md`), and the design after the logic cuts routed on all four
seeds (`pnr_20261220_e1c312d.md`).
