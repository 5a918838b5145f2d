# Added EVM, 64 AxC x 20 slots

We ran the bit-exact compression model on 64 independent full-load 64-QAM carriers (20 slots, seed 20480, 13.0 dB back-off, 353 clipped I or Q values) at commit `6957f5c88e00`. The result is **pass**.

```
python3 model/run_evm.py --case tests/cases/lte/full_load_64axc_10ms.json --axc 64 --slots 20 --ratios 2 4
```

| Ratio | Added EVM (%) | Worst AxC (%) | Limit (%) | Ratio on link | Ratio on payload | Smoothing overflow | Compress (s) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 2 | 0.177 | 0.177 | 1.5 | 1.950 | 2.000 | 0 | 96.82 |
| 4 | 2.948 | 2.956 | 6.0 | 3.792 | 3.986 | 0 | 88.63 |
