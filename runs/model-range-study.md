# Range study of the double-precision fit

We ran the double-precision fit on 2,000 full-load events (144 tracks each) and recorded every quantity on the fit path, so that the fixed-point formats of the update lane can be chosen from measured ranges. Lengths are in µm throughout, so C is in µm², det R in µm⁴, and so on. The machine-readable copy is build/model/range.csv, written by the same run.

The run used the default generator (seed 1, eight vertices per event with the first weighted 3 to 1, 10 % fakes), the default seeding (threshold 12, nearest-seed window 10.24 mm, second window 2.56 mm) and a χ² cut of 9.21. Tracks farther than the nearest-seed window from every seed are not offered, which is why an event gives 66 to 144 updates (mean 129) rather than 144. Percentiles are over every update, accepted or not, because the lane computes all of them.

## Findings

- The covariance held as C = D·Ĉ·D, with one power-of-two scale for the transverse pair and one for z, keeps every diagonal of Ĉ in [0.5, 2) by construction. The off-diagonal elements stay within ±0.85 (xy) and ±0.19 (xz, yz). The transverse exponent a_t takes only the values 3 and 4, and a_z runs from 7 to 15.
- Unscaled, C_zz runs from 9.9·10³ to 2.0·10⁹ µm² (2^13.3 to 2^30.9) against C_xx of 26 to 225 µm², so a single block exponent cannot hold C, as expected.
- The cancellation in C' = C − M̃/det is confined to zz while the state is still the beam spot. There |C_zz / C'_zz| reaches 1.54·10⁴ (13.9 bits, median 3,005). The transverse diagonals lose less than one bit. The off-diagonal elements are zero at the beam spot, so the first update forms them from M̃/det alone.
- After the first accepted track, |C_zz / C'_zz| stays below 15.4 (3.9 bits). Off-diagonal elements show large ratios only where they cross zero, and there the subtracted term is never more than 0.40 of sqrt(C'_ii·C'_jj), so the error is small against the scaled result.
- det R spans 4.2·10⁷ to 6.4·10¹² µm⁴ (17 bits of range), so the reciprocal must be normalized by a leading-zero count.
- The χ² increment reaches 1.1·10⁴ (99.9 % at 4,183), from fakes and tracks of other vertices. rᵀ·adj(R)·r reaches 8.8·10¹⁵ µm⁴ while cut·det stays below 5.9·10¹³ µm⁴, so rᵀ·adj(R)·r can saturate just above the largest cut·det without changing a decision.
- The residual r.z0 reaches ±1.64·10⁵ µm and x.z ±1.34·10⁵ µm, the full z0 range of the track word. H10 and H11 (−cotθ·cosφ, −cotθ·sinφ) stay within ±5.47, from |η| < 2.4.
- In the smoother, H·x − m stays within ±169 µm in d0 and ±5.5 mm in z0, and the correction G·(H·x − m) stays within ±0.0102 GeV⁻¹ in q/pT, ±0.0034 rad in φ and ±0.036 in cotθ.
- The resolution table has V_d0z0 between 584 and 7,441 µm², from the small d0 to z0 correlation of the generator, so the lane must not assume a diagonal V. R_01 then runs from −482 to 8,727 µm².

## Caveats

- The ranges belong to this generator's resolution model and beam spot. A wider beam spot or a larger z0 spread of fakes moves the z entries directly.
- Quantiles are taken from single-precision copies of the samples (seven significant digits). Minimum and maximum are exact.
- K̃, M̃ and P·adj(R)·r are given in physical units. In the scaled form they lose the D factors, and their ranges there follow from the Ĉ rows.
- The fixed-point path was not part of this run.

## Tables

Command: `build/model/range_study --events 2000 --csv build/model/range.csv --markdown build/model/range.md`

Events 2000, updates 258291 (230537 accepted), updates per event 66 to 144, mean 129.1.

| Quantity | Unit | Min | 0.1 % | Median | 99.9 % | Max | log2 max abs |
|---|---|---|---|---|---|---|---|
| **measurement** | | | | | | | |
| m.d0 | um | -1999 | -1908 | 0 | 1887 | 2000 | 11.0 |
| m.z0 | um | -1.638e+05 | -1.407e+05 | -845 | 1.418e+05 | 1.638e+05 | 17.3 |
| H00 = sin phi | 1 | -1 | -1 | -0.002205 | 1 | 1 | 0.0 |
| H01 = -cos phi | 1 | -1 | -1 | -9.587e-05 | 1 | 1 | 0.0 |
| H10 = -cot cos phi | 1 | -5.466 | -5.243 | -0.0001405 | 5.26 | 5.464 | 2.5 |
| H11 = -cot sin phi | 1 | -5.47 | -5.257 | -0.001445 | 5.237 | 5.466 | 2.5 |
| **state** | | | | | | | |
| x.x | um | 54.39 | 67.29 | 100 | 132.6 | 146.6 | 7.2 |
| x.y | um | -93.74 | -82.16 | -50 | -18.19 | 0.7374 | 6.6 |
| x.z | um | -1.353e+05 | -1.27e+05 | 0 | 1.246e+05 | 1.374e+05 | 17.1 |
| C.xx | um^2 | 25.69 | 34.99 | 122.2 | 225 | 225 | 7.8 |
| C.xy | um^2 | -67 | -48.65 | 0 | 48.3 | 63.4 | 6.1 |
| C.xz | um^2 | -1342 | -1054 | 0 | 1069 | 1340 | 10.4 |
| C.yy | um^2 | 28.77 | 34.98 | 121.9 | 225 | 225 | 7.8 |
| C.yz | um^2 | -1346 | -1052 | 0 | 1053 | 1338 | 10.4 |
| C.zz | um^2 | 9858 | 1.182e+04 | 6.634e+04 | 2.025e+09 | 2.025e+09 | 30.9 |
| **scaled state** | | | | | | | |
| a_t (D_xx = D_yy = 2^a_t) | log2 um | 3 | 3 | 4 | 4 | 4 | 2.0 |
| a_z (D_zz = 2^a_z) | log2 um | 7 | 7 | 8 | 15 | 15 | 3.9 |
| Chat.xx | 1 | 0.2184 | 0.2807 | 0.8107 | 1.996 | 2 | 1.0 |
| Chat.xy | 1 | -0.8414 | -0.5341 | 0 | 0.5226 | 0.8256 | -0.2 |
| Chat.xz | 1 | -0.1626 | -0.101 | 0 | 0.09808 | 0.1895 | -2.4 |
| Chat.yy | 1 | 0.2094 | 0.282 | 0.8095 | 1.996 | 2 | 1.0 |
| Chat.yz | 1 | -0.1723 | -0.09577 | 0 | 0.09377 | 0.1638 | -2.5 |
| Chat.zz | 1 | 0.5 | 0.501 | 1.048 | 1.996 | 2 | 1.0 |
| **residual** | | | | | | | |
| r.d0 | um | -2124 | -1892 | -0.1482 | 1883 | 2121 | 11.1 |
| r.z0 | um | -1.642e+05 | -1.405e+05 | 1.794 | 1.418e+05 | 1.644e+05 | 17.3 |
| P.xd0 | um^2 | -225 | -224.7 | -0.001025 | 224.7 | 225 | 7.8 |
| P.xz0 | um^2 | -2178 | -1333 | -0.01451 | 1341 | 2351 | 11.2 |
| P.yd0 | um^2 | -225 | -224.7 | -0.165 | 224.7 | 225 | 7.8 |
| P.yz0 | um^2 | -2264 | -1328 | -0.01891 | 1309 | 2081 | 11.1 |
| P.zd0 | um^2 | -1341 | -1058 | 0 | 1053 | 1344 | 10.4 |
| P.zz0 | um^2 | 9858 | 1.182e+04 | 6.634e+04 | 2.025e+09 | 2.025e+09 | 30.9 |
| R.00 | um^2 | 292.5 | 333.4 | 1526 | 3140 | 3140 | 11.6 |
| R.01 | um^2 | -482.4 | 445.1 | 3125 | 7832 | 8727 | 13.1 |
| R.11 | um^2 | 1.444e+05 | 1.867e+05 | 8.898e+05 | 2.027e+09 | 2.027e+09 | 30.9 |
| det R | um^4 | 4.196e+07 | 6.692e+07 | 1.3e+09 | 6.365e+12 | 6.365e+12 | 42.5 |
| adj.00 = R.11 | um^2 | 1.444e+05 | 1.867e+05 | 8.898e+05 | 2.027e+09 | 2.027e+09 | 30.9 |
| adj.01 = -R.01 | um^2 | -8727 | -7832 | -3125 | -445.1 | 482.4 | 13.1 |
| adj.11 = R.00 | um^2 | 292.5 | 333.4 | 1526 | 3140 | 3140 | 11.6 |
| 1/det R | um^-4 | 1.571e-13 | 1.571e-13 | 7.693e-10 | 1.494e-08 | 2.383e-08 | -25.3 |
| **gain** | | | | | | | |
| Kt.xd0 (P adj R) | um^4 | -4.561e+11 | -4.551e+11 | -9863 | 4.551e+11 | 4.561e+11 | 38.7 |
| Kt.xz0 (P adj R) | um^4 | -7.125e+06 | -3.588e+06 | 1391 | 3.644e+06 | 7.203e+06 | 22.8 |
| Kt.yd0 (P adj R) | um^4 | -4.561e+11 | -4.551e+11 | -1.313e+05 | 4.552e+11 | 4.561e+11 | 38.7 |
| Kt.yz0 (P adj R) | um^4 | -7.499e+06 | -3.646e+06 | -222.9 | 3.621e+06 | 6.806e+06 | 22.8 |
| Kt.zd0 (P adj R) | um^4 | -1.507e+13 | -1.507e+13 | -2.035e+08 | -6.11e+06 | 1.248e+08 | 43.8 |
| Kt.zz0 (P adj R) | um^4 | 3.18e+06 | 6.009e+06 | 1.001e+08 | 6.359e+12 | 6.359e+12 | 42.5 |
| Mt.xx (Kt P^T) | um^6 | 9725 | 1.024e+06 | 4.467e+09 | 1.025e+14 | 1.026e+14 | 46.5 |
| Mt.xy (Kt P^T) | um^6 | -5.13e+13 | -5.119e+13 | 1.213e+06 | 5.117e+13 | 5.13e+13 | 45.5 |
| Mt.xz (Kt P^T) | um^6 | -8.43e+15 | -5.119e+15 | 4.379e+07 | 5.08e+15 | 8.222e+15 | 52.9 |
| Mt.yy (Kt P^T) | um^6 | 1403 | 8.732e+05 | 4.494e+09 | 1.025e+14 | 1.026e+14 | 46.5 |
| Mt.yz (Kt P^T) | um^6 | -8.489e+15 | -5.181e+15 | -6.723e+06 | 5.168e+15 | 8.479e+15 | 52.9 |
| Mt.zz (Kt P^T) | um^6 | 3.461e+10 | 8.867e+10 | 6.53e+12 | 1.288e+22 | 1.288e+22 | 73.4 |
| P adj r.x | um^5 | -9.386e+14 | -1.823e+14 | -3.97e+06 | 1.591e+14 | 8.461e+14 | 49.7 |
| P adj r.y | um^5 | -8.821e+14 | -1.7e+14 | 5.523e+06 | 1.89e+14 | 8.906e+14 | 49.7 |
| P adj r.z | um^5 | -9.41e+17 | -4.886e+17 | 2.866e+07 | 4.983e+17 | 1.042e+18 | 59.9 |
| K.xd0 (Kt/det) | 1 | -0.4629 | -0.3516 | -9.66e-06 | 0.3538 | 0.4656 | -1.1 |
| K.xz0 (Kt/det) | 1 | -0.002356 | -0.001278 | 1.915e-08 | 0.001303 | 0.002662 | -8.6 |
| K.yd0 (Kt/det) | 1 | -0.4662 | -0.3514 | -0.0001358 | 0.3502 | 0.4629 | -1.1 |
| K.yz0 (Kt/det) | 1 | -0.002315 | -0.001291 | -3.725e-09 | 0.001279 | 0.002284 | -8.8 |
| K.zd0 (Kt/det) | 1 | -2.589 | -2.58 | -0.1855 | -0.006884 | 0.1162 | 1.4 |
| K.zz0 (Kt/det) | 1 | 0.005763 | 0.007731 | 0.09152 | 0.9999 | 0.9999 | -0.0 |
| dx.x (P adj r/det) | um | -893 | -225.4 | -0.005057 | 205.8 | 770.4 | 9.8 |
| dx.y (P adj r/det) | um | -676.6 | -212.3 | 0.007111 | 231.1 | 825.1 | 9.7 |
| dx.z (P adj r/det) | um | -1.641e+05 | -1.404e+05 | 0.02944 | 1.417e+05 | 1.642e+05 | 17.3 |
| **chi2** | | | | | | | |
| chi2 increment | 1 | 6.866e-06 | 0.002447 | 1.767 | 4183 | 1.117e+04 | 13.4 |
| r^T adj(R) r | um^4 | 4045 | 1.849e+06 | 2.331e+09 | 3.768e+15 | 8.75e+15 | 53.0 |
| cut * det R | um^4 | 3.864e+08 | 6.164e+08 | 1.197e+10 | 5.862e+13 | 5.862e+13 | 45.7 |
| **new state** | | | | | | | |
| C'.xx | um^2 | 25.46 | 34.46 | 115.7 | 225 | 225 | 7.8 |
| C'.xy | um^2 | -67 | -49.18 | 0.07906 | 48.47 | 63.4 | 6.1 |
| C'.xz | um^2 | -1342 | -1060 | 0.07727 | 1066 | 1340 | 10.4 |
| C'.yy | um^2 | 28.2 | 34.48 | 115.4 | 225 | 225 | 7.8 |
| C'.yz | um^2 | -1346 | -1045 | 0.1861 | 1053 | 1338 | 10.4 |
| C'.zz | um^2 | 9552 | 1.156e+04 | 5.948e+04 | 1.885e+06 | 1.887e+06 | 20.8 |
| **smoother** | | | | | | | |
| Hx-m.d0 | um | -168.4 | -122.6 | 0.01541 | 123.5 | 161.2 | 7.4 |
| Hx-m.z0 | um | -5486 | -3387 | -0.5901 | 3370 | 4881 | 12.4 |
| G(Hx-m).qinvpt | 1/GeV | -0.009748 | -0.00713 | -2.58e-06 | 0.007107 | 0.01018 | -6.6 |
| G(Hx-m).phi | rad | -0.003208 | -0.002359 | -8.043e-07 | 0.002345 | 0.00335 | -8.2 |
| G(Hx-m).cot | 1 | -0.0338 | -0.0222 | 3.074e-06 | 0.0221 | 0.03634 | -4.8 |
| **table** | | | | | | | |
| V.d0d0 | um^2 | 258.2 | 258.2 | 1363 | 2915 | 2915 | 11.5 |
| V.d0z0 | um^2 | 584 | 584 | 3151 | 7441 | 7441 | 12.9 |
| V.z0z0 | um^2 | 1.321e+05 | 1.321e+05 | 7.351e+05 | 1.899e+06 | 1.899e+06 | 20.9 |
| G.qinvptd0 | 1/GeV/um | -0.0001135 | -0.0001135 | -5.731e-05 | -4.893e-05 | -4.893e-05 | -13.1 |
| G.qinvptz0 | 1/GeV/um | 2.175e-07 | 2.175e-07 | 2.437e-07 | 3.555e-07 | 3.555e-07 | -21.4 |
| G.phid0 | rad/um | -2.561e-05 | -2.561e-05 | -1.842e-05 | -1.514e-05 | -1.514e-05 | -15.3 |
| G.phiz0 | rad/um | 5.862e-08 | 5.862e-08 | 7.794e-08 | 1.13e-07 | 1.13e-07 | -23.1 |
| G.cotd0 | 1/um | 8.258e-06 | 8.258e-06 | 1.395e-05 | 2.143e-05 | 2.143e-05 | -15.5 |
| G.cotz0 | 1/um | -6.767e-06 | -6.767e-06 | -5.924e-06 | -3.734e-06 | -3.734e-06 | -17.2 |

Updates from the beam-spot state (no track accepted yet), 13928 updates, ratio |C| / |C'| per element:

| Element | Min | Median | 99.9 % | Max | log2 max |
|---|---|---|---|---|---|
| xx | 1 | 1.072 | 1.81 | 1.871 | 0.9 |
| xy | C is zero at the beam spot, so C' is -Mt/det alone | | | | |
| xz | C is zero at the beam spot, so C' is -Mt/det alone | | | | |
| yy | 1 | 1.072 | 1.815 | 1.858 | 0.9 |
| yz | C is zero at the beam spot, so C' is -Mt/det alone | | | | |
| zz | 1073 | 3005 | 1.541e+04 | 1.541e+04 | 13.9 |

Updates after the first accepted track, ratio |C| / |C'| per element:

| Element | Min | Median | 99.9 % | Max | log2 max |
|---|---|---|---|---|---|
| xx | 1 | 1.035 | 1.537 | 1.802 | 0.8 |
| xy | 4.166e-05 | 1.005 | 222.3 | 4.266e+05 | 18.7 |
| xz | 3.592e-05 | 1.074 | 288.5 | 3.982e+04 | 15.3 |
| yy | 1 | 1.035 | 1.539 | 1.871 | 0.9 |
| yz | 2.211e-05 | 1.075 | 297.1 | 1.057e+05 | 16.7 |
| zz | 1.006 | 1.093 | 6.579 | 15.38 | 3.9 |

Size of the subtracted term against the result, |Mt_ij/det| / sqrt(C'_ii C'_jj):

| Element | Beam-spot state, 99.9 % | Beam-spot state, max | Later, 99.9 % | Later, max | log2 max |
|---|---|---|---|---|---|
| xx | 0.8104 | 0.8714 | 0.5372 | 0.8025 | -0.2 |
| xy | 0.2951 | 0.3033 | 0.246 | 0.4019 | -1.3 |
| xz | 0.1279 | 0.1477 | 0.1379 | 0.3058 | -1.7 |
| yy | 0.8154 | 0.8578 | 0.5386 | 0.8708 | -0.2 |
| yz | 0.1187 | 0.1607 | 0.1353 | 0.3193 | -1.6 |
| zz | 1.541e+04 | 1.541e+04 | 5.579 | 14.38 | 13.9 |
