# Filter analysis through the bit-exact model

Command, from a checkout with the generated tables in place:

    python3 gen/xformgen.py
    python3 gen/coefgen.py
    make analysis

`make analysis` builds `build/model/libdasmodel.a`, compiles `analysis/analysis.cpp` against it and
runs every plan with 3 threads (about 10 s once built). The report is `build/analysis/report.md`. Each real
full-scale tone (amplitude 8191, grid Δ/64) runs 24 frames to settle and 64 frames of record, and the
driver projects the output onto every line the tone can produce (±f shifted by whole channel
spacings, modulo kΔ). Rejection and images are the power of those lines against a full-scale
output tone, rounding noise is what is left. The plans cover every width from 1 to 16 (at channel 0,
inside the band and against channel 31) and the partitions 11+11+10, 13+13+6, 7+7+7+7+4 and 16+16,
with 460 to 660 runs per plan and one tone in each band per run.

Generator settings (`gen/filter_design.json`, written by `python3 gen/coefgen.py --optimize`):
B = 8, N_E = 15, ripple 0.003 each side, stop level 72 dB, 20 cosine terms for g, far-channel share
16, image-sum share 3, 16 rounds, at most 4 signed digits per edge coefficient part. Resulting
shifts: S_PFB = 14, S_E = 17, S_G = 13, S_R = 18.

## B = 6 missed the image figure, B = 8 meets the filter figures

The first design used the planned B = 6 and N_E = 13. With the transform left unscaled (SA = SC = 0
in a scratch copy of `das_xform.h`, which single tones cannot overflow) it met rejection, ripple and
delay, but a tone on a seam left images of -68.2 dB inside its own sub-band. g is then only three
channel periods long and cannot fall 76 dB from 0.5Δ to 1.5Δ and beyond. B = 7 cannot be centred,
because the channel phases line up only when 2 D_E + B is 2 modulo 4. B = 8 with N_E = 15 meets
every figure of the filters:

| Worst over all cases, transform unscaled | B = 6, N_E = 13 | B = 8, N_E = 15 | Target |
|---|---|---|---|
| rejection | -71.54 dB (k = 13) | -70.38 dB (k = 1) | -70 dB |
| image of a passband tone | -68.16 dB (k = 3, 4, 6) | -73.47 dB (k = 3) | -70 dB |
| ripple, peak to peak | 0.0798 dB | 0.0598 dB | 0.1 dB |
| delay of every sub-band | 481.000 samples | 545.000 samples | equal |
| rounding noise | -81.7 dB | -81.5 dB | -70 dB |

## With the transform's shifts, k >= 7 miss

The committed tables use the shifts of the committed `das_xform.h` (SA + SC from 0 for k = 1 to 5
for k = 13 to 16). The transform's rounding then sits 2^(SA + SC) closer to the signal and shows up
as noise and as lines at the tone's own frequencies. Worst figure of each case in that run:

| Case | Rejection (dB) | Passband image (dB) | Ripple (dB) | Delay (samples) | Noise (dB) | Result |
|---|---|---|---|---|---|---|
| k = 1 | -70.38 | none | 0.0001 | 545.000 | -83.49 | pass |
| k = 2 | -72.16 | -86.80 | 0.0485 | 545.001 | -81.28 | pass |
| k = 3 | -76.75 | -72.67 | 0.0570 | 545.000 | -80.39 | pass |
| k = 4 | -75.60 | -74.84 | 0.0601 | 545.000 | -78.42 | pass |
| k = 5 | -75.26 | -74.14 | 0.0580 | 545.000 | -75.39 | pass |
| k = 6 | -75.94 | -70.87 | 0.0577 | 545.000 | -75.29 | pass |
| k = 7 | -71.98 | -69.10 | 0.0582 | 545.000 | -72.55 | miss |
| k = 8 | -74.87 | -73.59 | 0.0578 | 545.000 | -75.34 | pass |
| k = 9 | -71.47 | -69.44 | 0.0582 | 545.000 | -69.85 | miss |
| k = 10 | -71.41 | -68.50 | 0.0585 | 545.000 | -71.28 | miss |
| k = 11 | -68.57 | -66.15 | 0.0587 | 545.000 | -67.53 | miss |
| k = 12 | -74.08 | -68.49 | 0.0581 | 545.000 | -72.76 | miss |
| k = 13 | -66.01 | -62.43 | 0.0598 | 545.000 | -64.54 | miss |
| k = 14 | -67.85 | -64.79 | 0.0583 | 545.000 | -67.03 | miss |
| k = 15 | -67.78 | -64.22 | 0.0587 | 545.000 | -66.62 | miss |
| k = 16 | -69.19 | -68.18 | 0.0581 | 545.000 | -68.24 | miss |
| 11+11+10 | -68.57 | -66.15 | 0.0588 | 545.000 | -67.53 | miss |
| 13+13+6 | -66.36 | -62.43 | 0.0587 | 545.000 | -64.54 | miss |
| 7+7+7+7+4 | -71.98 | -69.14 | 0.0600 | 545.000 | -72.55 | miss |
| 16+16 | -69.19 | -68.18 | 0.0581 | 545.000 | -68.24 | miss |

The same tables with SA = SC = 0 pass every case, so the misses are set by the transform scaling and
not by the filters. A full-scale tone at a channel centre is 31,488 in X and only 984 in V for
k = 13 to 16. The shifts are chosen for all k inputs at full scale at once. Scaling for the largest
signal a real band can produce, or a separate S_G per k, would be the fix. Until then the driver
exits with 1 (`make analysis` with 2) and the report ends with "at least one case misses".

A scratch copy of `das_xform.h` with SA capped at 1 and SC = 0 (tables regenerated to match) passes
every case: worst rejection -70.38 dB (k = 1), worst passband image -72.75 dB (k = 6), ripple
0.0598 dB, rounding noise -80.3 dB. Whether those shifts can overflow inside the transform on a
full band of real carriers was not checked.

## Checks of the driver

- A planted fault (the lower edge given the upper edge's coefficients, `EL_IM` negated in a scratch
  copy of `das_coef.h`) gives -7.19 dB rejection for k = 3 and exit status 1.
- An unwritable report path or an unknown option gives exit status 2, and `make analysis` runs the
  driver under `timeout`, so a hang fails too.
- The floating-point analysis of the same tables (`python3 gen/coefgen.py --report`) agrees with the
  unscaled bit-exact run within 0.6 dB: rejection -70.43 dB at k = 1, images -72.91 dB at k = 3,
  ripple 0.0617 dB at k = 4.

B = 8 with N_E = 11, the other valid pair, was designed with the same settings and checked only
in floating point (`python3 gen/coefgen.py --optimize --span 8 --edge-taps 11 --report`): 66.8 dB
of rejection at k = 1, images of -68.2 dB at k = 3 and 0.099 dB of ripple, so it was dropped.

Not checked: there is one tone per band in every run, so two-tone intermodulation was not measured.

## The transform rescaled for real-signal inputs, every case passes

The transform's shifts were chosen for every input part at full scale at once, a load that a real
ADC signal cannot produce: a full-scale sine gives a sum of |re| + |im| over the channel values of
44,531 on a channel centre and under 63,000 split over two channels on a seam. `gen/xformgen.py` now
scales for inputs whose sum of |re| + |im| is at most 2^16 (INPUT_L1), which gives SA = SC = 0 for
every k. Broadband noise at full scale can exceed that bound and then saturates in the transform,
as it would at the ADC. The tables were regenerated (`python3 gen/xformgen.py`, then
`python3 gen/coefgen.py`, which folds the shifts into G_k) and `make analysis` was run again.

| Worst over all cases | Shifts for full scale on every input | Shifts for real-signal inputs | Target |
|---|---|---|---|
| rejection | -66.01 dB (k = 13) | -70.38 dB (k = 1) | -70 dB |
| image of a passband tone | -62.43 dB (k = 13) | -73.47 dB (k = 3, 6, 26 to 31) | -70 dB |
| ripple, peak to peak | 0.0598 dB | 0.0598 dB | 0.1 dB |
| delay of every sub-band | 545.000 samples | 545.000 samples | equal |
| rounding noise | -64.54 dB (k = 13) | -81.28 dB (k = 2) | -70 dB |

Every case of `build/analysis/report.md` passes, and the driver exits 0 ("Result: every case passes").
The margin at k = 1 is 0.38 dB. Intermodulation between several tones was not measured.

## EL with three signed digits per part

The edge filter's constant trees are the largest logic in the transform unit, and the full image
does not route (README, known issue 1), so `EL`, which runs for every edge of every sub-band, was
fixed again with at most 3 signed digits per part. `python3 gen/coefgen.py --requantize --digits 3`
keeps h, g and EO, solves EL again in floating point against them and runs the same largest-first
quantization (worst +1.39 dB against the design targets, +1.22 dB before). The P and Q trees go from
30 and 28 digits to 24 and 21. `make analysis` on the tables before and after, run one after the
other with the same driver:

| Worst over all cases | EL with 4 digits | EL with 3 digits | Target |
|---|---|---|---|
| rejection | -70.38 dB (k = 1) | -70.38 dB (k = 1) | -70 dB |
| rejection, k >= 2 | -72.13 dB (k = 2) | -74.10 dB (k = 2) | -70 dB |
| image of a passband tone | -73.47 dB (k = 3) | -73.03 dB (k = 3) | -70 dB |
| ripple, peak to peak | 0.0598 dB (k = 4) | 0.0606 dB (k = 4) | 0.1 dB |
| delay of every sub-band | 545.000 samples | 545.000 samples | equal |
| rounding noise | -81.55 dB (k = 16) | -81.57 dB (k = 16) | -70 dB |

Every case passes. k = 1 uses EO alone, so its rejection does not move. Two other forms were tried
and not taken. A full `--optimize` run with 3 digits for EL and EO missed at k = 1 (-69.59 dB), and
one with 3 digits for EL and 4 for EO passed with worse margins than the requantized EL (images
-71.93 dB, ripple 0.0623 dB) and changed h and g as well. The solver's last bits depend on the BLAS
library and thread count, so a new `--optimize` run does not reproduce the committed design bit for
bit, and the tables are always written from `gen/filter_design.json`.

## One-channel filter derived from EL

`EO` is no longer a table of its own. It is `2 Re(EL[i]) - 2^S_E δ(i - D_E)`, and `EL` was solved
again with the stop rows of the one-channel sub-band written for that `EO`
(`python3 gen/coefgen.py --requantize --digits 3`, `h` and `g` kept, 3 signed digits per part,
`doc/transform_area.rst`). `make analysis` on `4d2f8b8`, every case passing:

| Worst over all cases | Before | Derived EO | Target |
|---|---|---|---|
| rejection, k = 1 | -70.38 dB | -71.28 dB | -70 dB |
| rejection, k >= 2 | -74.10 dB (k = 2) | -77.30 dB (k = 3) | -70 dB |
| image of a passband tone | -73.03 dB (k = 3) | -72.88 dB (k = 6) | -70 dB |
| ripple, peak to peak | 0.0606 dB (k = 4) | 0.0636 dB (k = 4) | 0.1 dB |
| delay of every sub-band | 545.000 samples | 545.000 samples | equal |
| rounding noise | -81.57 dB (k = 16) | -81.63 dB (k = 16) | -70 dB |

The k = 1 figure depends on the tone grid of the report (Δ/8). A review run on a grid of Δ/64
(`ANALYSIS_STEP=1`) gave -71.15 dB, and a floating-point sweep at Δ/512 gave -70.88 dB. A
one-channel sub-band is now -11.0 dB at ±Δ/4 (it was -2.2 dB) and -0.09 dB at its centre, which
the specification allows, because the whole channel is transition band for k = 1.
`--optimize` was adapted to the derived `EO` but designs worse (k = 1 at -69.52 dB in floating
point), so the committed design file comes from `--requantize`.

## 16-bit channel and transform values

The channel values `X`, the conditioned values `W`, the transform's rows `a_i`, products `p_i` and
outputs `V` now have 16-bit parts, in the model itself rather than in an emulation. The last FFT
stage rounds by `1 + S_X` bits instead of one and saturates to 16 bits (`S_X = 2`), so a
full-scale tone at a channel centre is 7,872 in `X` and the largest one near a seam 16,939. The
channel mapping, the edge filters and the transform saturate at 16 bits. `gen/xformgen.py` scales
for `INPUT_L1 = 2^14` and still gives `SA = SC = 0` for every k, and `gen/coefgen.py` lowers `S_G`
from 18 to 16, so the `G_k` tables do not change. `make model-test` passes all 10 programs.

`make analysis` with the committed tables of `f7ab468` (18 bits) and with the 16-bit model, both on
the report's grid (Δ/8) and on the finer grid (`ANALYSIS_STEP=1`, Δ/64):

| Worst over all cases | 18 bits, Δ/8 | 16 bits, Δ/8 | 18 bits, Δ/64 | 16 bits, Δ/64 | Target |
|---|---|---|---|---|---|
| rejection, k = 1 | -71.28 dB | -70.83 dB | -71.15 dB | -70.83 dB | -70 dB |
| rejection, k >= 2 | -77.30 dB (k = 3) | -75.44 dB (k = 15) | -77.30 dB (k = 3) | -75.44 dB (k = 15) | -70 dB |
| image of a passband tone | -72.88 dB (k = 6) | -72.49 dB (k = 6) | -72.88 dB (k = 6) | -72.49 dB (k = 6) | -70 dB |
| ripple, peak to peak | 0.0636 dB (k = 4) | 0.0638 dB (k = 2) | 0.0641 dB | 0.0643 dB (k = 2) | 0.1 dB |
| delay of every sub-band | 545.000 samples | 545.000 samples | 545.000 samples | 545.000 samples | equal |
| rounding noise | -81.63 dB (k = 16) | -75.11 dB (k = 15) | -81.39 dB (k = 16) | -74.73 dB (k = 15) | -70 dB |

Every one of the 56 cases passes on both grids. The margins left are 0.83 dB on rejection (k = 1)
and 4.7 dB on rounding noise (k = 15), against 0.72 and 1.78 dB in the emulation of the transform
area plan, which rounded `X`, `W` and every transform stage twice. 17 bits were not tried.
