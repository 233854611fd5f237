# Model calibration run

This run measures what code-density calibration and the drift tracker give on the front-end model, using the bit-exact lane model for every lookup, rebuild, swap and drift update. It took 107 s on an idle machine.

```
make model-report        # python3 -m model.report --out build/model/calibration.md
```

| parameter | value |
| --- | --- |
| chip | seed 3, eight channels, taps 62.5 ps mean with 25 % spread and one ultra-wide tap (2 to 3 times) in 32 |
| hits | Poisson, 2 M hits/s per channel, 20 ns dead time, 2 ps edge jitter, bubbles beside every edge |
| calibration | k = 14 (N = 16,384), G = 64, six rounds, about 97,000 hits per channel |
| drift runs | path delay 200 ps amplitude, 20 ms period, references every 64 us, expected phase 65,536, g = 3 |

"Before" is round 1, looked up in the initial tables (`pos << 11`). "After" is every hit from the second swap on. "Ideal" puts the same hits through tables made from the true tap delays, which is the limit that code density approaches as N grows. The DNL and INL of the output are taken from the code density of the 17-bit phase in equal bins. The raw figures are the tap bins of every edge segment from the code density of all hits, leaving out the stray bins that bubbles reach beyond the range and the two end bins that the range boundary cuts.

| figure | before | after | ideal |
| --- | --- | --- | --- |
| raw tap bins, mean / narrowest / widest (ps) | 61.8 / 24.6 / 170.0 | | |
| raw DNL, worst of 32 edge segments (LSB = one tap) | 1.73 | | |
| raw INL, worst of 32 edge segments (LSB = one tap) | 2.97 | | |
| output DNL, worst channel, 16 bins (LSB = 250 ps) | 1.245 | 0.085 | 0.095 |
| output INL, worst channel, 16 bins (LSB = 250 ps) | 3.654 | 0.054 | 0.076 |
| output DNL, worst channel, 64 bins (LSB = 62.5 ps) | 1.790 | 0.810 | 0.705 |
| output INL, worst channel, 64 bins (LSB = 62.5 ps) | 16.18 | 0.300 | 0.315 |
| counting noise of one bin, 16 / 64 bins | 0.031 / 0.062 | 0.016 / 0.032 | 0.016 / 0.032 |
| tag error mean (ps) | -5.3 | -1.9 | 0.0 |
| tag precision RMS (ps) | 574.7 | 22.2 | 19.0 |
| tag precision FWHM (ps) | 1949.8 | 49.0 | 39.4 |
| spread of the eight channel means (ps) | 78.2 | 8.6 | 0.3 |

| path drift, after calibration | RMS (ps) | FWHM (ps) | spread of channel means (ps) |
| --- | --- | --- | --- |
| tracker off | 137.1 | 410.2 | 14.4 |
| tracker on, g = 3 | 32.4 | 84.0 | 14.7 |
| tracker on, g = 1 (`--g 1`) | 26.4 | 60.1 | 14.8 |

A temperature change moves the path delay one way. `make model-report` at commit 7176b5e runs the same chip with a linear ramp of 300 ps (4.8 mean taps) over the 50.3 ms run and the sine drift off, references every 64 us and g = 3. It took 175 s.

| path delay ramp, after calibration | RMS (ps) | FWHM (ps) | spread of channel means (ps) |
| --- | --- | --- | --- |
| tracker off | 61.0 | 190.6 | 10.2 |
| tracker on, g = 3 | 25.2 | 57.3 | 16.8 |

## What limits the figures

The floor is the quantization of the taps. With ideal tables the RMS is 19.0 ps, about a third of a mean tap, because four edges are averaged but each still sits in a bin of up to 170 ps. Bubbles move one edge by one tap in about a quarter of the edges and add a little. The output DNL at 62.5 ps bins is 0.7 to 0.8 LSB even with ideal tables, because the mean of four quantized edges is a staircase of uneven steps. At 250 ps bins the calibrated DNL and INL are at the level of the ideal tables.

Calibration adds the counting noise of the histogram. A table entry at phase p is off by about 4 ns × sqrt(p(1 − p)/N), which is at most 15.6 ps at k = 14, and the four edges share that error because the same hits fill all four segments. Each rebuild also moves the channel's mean by about 4 ns / sqrt(12 N) = 9 ps, which matches the 8.6 ps spread of the channel means. Both shrink as 2^(−k/2). The register reset value k = 16 halves them, at four times the round length.

The drift tracker lags a changing path delay by its rate × 2^g × the reference interval. The ramp moves at 0.006 ps/us, so the lag is about 3 ps, and the tracked ramp stays within 3 ps RMS of the run without drift. Untracked, the hits after the second swap see about 200 ps of the ramp, which spreads them by 200 ps / sqrt(12) = 58 ps RMS. Here the drift runs at up to 0.063 ps/us, so g = 3 with 64 us references lags by up to 32 ps, and g = 1 cuts the excess over the no-drift run from 23 ps to 14 ps RMS. The period of 20 ms is far faster than a temperature drift, so that the effect shows within the run. The reference is also looked up in the same table as the photons. A reference placed mid-slot therefore inherits the table's largest counting error, which changes at every swap, and its fixed quantization error stays in d as an offset per channel (the 14.7 ps spread). A reference phase nearer a slot edge would see less of the first, at the cost of a smaller drift range before it wraps.

## Not covered

The run uses one chip, and the front-end model draws its taps from one distribution, so the figures describe the model rather than a measured chip. It does not run k = 16 or above, which would take several minutes per run in Python.
