# LTE test carriers: back-off and clipping

We generated the full-load case (`tests/cases/lte/full_load_64axc_10ms.json`) of 64 independent 64-QAM carriers for one radio frame (20 slots, 307,200 samples per AxC, seed 20480) at three back-offs. Back-off is full scale (16,384) over the RMS of one component. Clipped counts are I or Q values that the rounding put outside -16,384..16,383.

```
cd model && python3 fhc/lte.py ../tests/cases/lte/full_load_64axc_10ms.json ../build/evm/full_load_64axc_10ms.npy
```

| Back-off (dB) | RMS per component | Clipped values | Clipped fraction | PAPR (dB) | Generation (s) |
| --- | --- | --- | --- | --- | --- |
| 12 | 4,115.6 | 2,769 | 7.0e-5 | 11.58 | 3.2 |
| 13 | 3,668.3 | 353 | 9.0e-6 | 11.83 | 2.6 |
| 14 | 3,269.4 | 17 | 4.3e-7 | 11.97 | 2.4 |

The time-domain signal is close to complex Gaussian, so the clipped fraction at 13 dB is near the two-sided tail beyond 4.47 sigma (7.9e-6). We keep 13 dB. Clipping is then rare, and the 15-bit rounding floor stays about 82 dB below the signal, far under the 1.5 % (-36.5 dB) EVM limit. Clipped values are present in both the reference and the compressed input, so they do not enter the added EVM. PAPR is the peak of |I + jQ|^2 over its mean across all 19.7 million samples.

The added-EVM run itself (`python3 model/run_evm.py`) could not run yet because `fhc.uplink` does not exist. It exits with code 2 and the message `compression model not available`, so no EVM figure is recorded here.
