# Fit study: resolution, pulls and χ² of the vertex fit

We fitted 10,000 full-load events (144 tracks each) and 10,000 paired-vertex events (288 updates each) in double precision and through the bit-exact fixed-point lane arithmetic, and compared both with the generated vertices. The matching, the resolution and pull measures and the χ² comparison are defined in doc/model.rst under Figures of merit. The run was made on the model of commit 213f5ff and repeated with the same figures on the fixed-point sources of commit 925d142.

Command, from the top of the repository:

```
make build/model/fit_study
build/model/fit_study --events 10000 --markdown build/model/fit.md --require
```

The run used seed 1 for the full load and seed 2 for the paired load, the default seeding for the full load and the paired settings for the paired load, and a χ² cut of 9.21. `--require` checks the targets below and exited 0.

## Results

| Target | Full load | Paired load | Result |
|---|---|---|---|
| Fixed-point resolution within 5 % of double, x / y / z | −0.03 / +0.20 / −0.03 % | −0.08 / 0.00 / −0.02 % | met |
| Pull width 0.9 to 1.1, vertices at least 90 % pure, fixed, x / y / z | 1.017 / 1.019 / 1.041 | 1.019 / 1.015 / 1.044 | met |
| Pull width 0.9 to 1.1, every matched vertex, fixed, x / y / z | 1.060 / 1.064 / 1.231 | 1.019 / 1.015 / 1.046 | z missed at full load |
| Every used track reported once | 1,152,145 used, 1,152,145 reported | 1,426,573 and 1,426,573 | met |
| At most 288 updates per event | 66 to 153 | 252 to 288, 9,998 events at 288 | met |

The vertex resolution is about 9.6 µm in x and y and 0.20 mm in z on clean vertices at full load, and the fixed-point fit reproduces the double-precision resolution to within 0.2 % on every axis. On the matched vertices of the full load, the fixed-point position differs from the double-precision one by 0.24 µm RMS in x and y and by 17 µm RMS in z. Almost all of that comes from the 208 vertices (of 62,421) in which an accept decision differs, so that the two fits continue with different tracks. In a separate count over the same events, the 61,123 vertices with at least three accepted tracks and no differing decision differ by 0.11 µm RMS in x and y and 1.5 µm in z.

## The z pull at full load

On every matched vertex the z pull width at full load is 1.23, outside the target, and the pull RMS is 1.74. The same fit gives 1.04 on vertices at least 90 % pure, and 1.05 on the paired load whatever the purity. The excess therefore comes from vertices that absorb tracks of a neighbour closer than the z0 resolution, which no χ² cut can separate. With eight vertices spread over σz = 45 mm, 16 % of the matched vertices fall below 90 % purity. A fitted vertex between two true ones has a small σz from all its tracks but lies away from either true vertex.

We tried offering each vertex its tracks in order of distance from the seed instead of index order. The z pull width on every matched vertex moved only from 1.227 to 1.217 (2,000 events), so the simpler index order was kept. We record the full-load z pull on every matched vertex as a missed target of the wider measure. The pull target as defined in doc/model.rst is met.

## Other observations

- 920 of the 62,421 full-load vertices (1.5 %) accept no track. Their seeds come from a single fake or a lone high-pT track, which reaches the threshold of 12 alone. Raising the threshold to 20 removed most of them but also a third of the seeded vertices.
- 3,149 full-load vertices (5 %) were offered more than 48 candidates, and 28,607 candidates were dropped, almost all around the first vertex, which carries three times the tracks of the others.
- Genuine tracks are accepted at 98.6 % at full load and 99.0 % in the paired load, against 99 % expected from the cut. Fakes are accepted at 1.9 %.
- The χ² increments of genuine tracks follow the χ² distribution for 2 degrees of freedom closely in the paired load (0.673 % above 10 against 0.674 %). At full load the tail above 10 is 1.03 %, again from tracks of unresolved neighbours.
- Up to the first differing decision in a vertex, the fixed-point χ² increment differs from the double-precision one by 0.013 RMS and by at most 0.35.

## Not covered

- The generator's resolution model is our own. No detector simulation was used, and the resolution bin is taken from the true |η| and pT, so V always matches the smearing.
- Time-outs, aborted fits and deferred packets at the deadline belong to the schedule model and were not part of this run.
- The fixed-point results are those of the `fixed.hpp` functions as built with this run. A change there needs the run repeated.

## Tables

Command: `build/model/fit_study --events 10000 --markdown build/model/fit.md --require`

### Full load, 144 tracks per event

| Figure | Value |
|---|---|
| Events | 10000 |
| Updates per event, min / mean / max | 66 / 129.2 / 153 |
| Events at exactly 288 updates | 0 |
| Seeds per event, mean | 6.242 |
| Vertices with no accepted track | 920 of 62421 |
| Vertices over 48 candidates, candidates dropped | 3149, 28607 |
| Genuine tracks accepted | 98.58 % of 1050617 |
| Fake tracks accepted | 1.93 % of 49318 |
| Used tracks, reported momenta | 1152145, 1152145 |
| Decisions that differ, fixed against double | 356 of 1292172 updates, in 208 vertices |
| Matched vertices, double / fixed / both | 60256 / 60258 / 60249 |
| Duplicates, unmatched (double) | 5, 2160 |

Resolution is the half width of the central 68.27 % of fitted minus true position, on vertices matched in both fits. The pull width is the same measure of (fitted − true) / σ, with σ from the fit's own C.

All vertices matched in both fits (60249 vertices):

| Axis | Resolution double (µm) | Resolution fixed (µm) | Fixed / double − 1 | RMS double (µm) | Pull width double | Pull width fixed | Pull RMS double |
|---|---|---|---|---|---|---|---|
| x | 9.778 | 9.775 | -0.03 % | 9.99 | 1.061 | 1.060 | 1.079 |
| y | 9.744 | 9.764 | +0.20 % | 10.03 | 1.064 | 1.064 | 1.084 |
| z | 237.5 | 237.5 | -0.03 % | 309.8 | 1.232 | 1.231 | 1.736 |

Vertices with at least 90 % of their accepted tracks from the matched vertex (50564 vertices):

| Axis | Resolution double (µm) | Resolution fixed (µm) | Fixed / double − 1 | RMS double (µm) | Pull width double | Pull width fixed | Pull RMS double |
|---|---|---|---|---|---|---|---|
| x | 9.567 | 9.566 | -0.01 % | 9.763 | 1.018 | 1.017 | 1.015 |
| y | 9.547 | 9.545 | -0.02 % | 9.778 | 1.018 | 1.019 | 1.017 |
| z | 203.4 | 203.4 | -0.00 % | 213.7 | 1.041 | 1.041 | 1.035 |

Fixed minus double position, RMS: x 0.2347 µm, y 0.2435 µm, z 16.54 µm.

Pull means, double: x +0.003, y -0.005, z +0.007.

χ² increment of genuine tracks (the matched true vertex's own) offered to their vertex, double fit, against the χ² distribution for 2 degrees of freedom, P(χ² > c) = exp(−c/2):

```
  range     observed  expected
   0-1    0.38093   0.39347  ######################################
   1-2    0.23423   0.23865  #######################
   2-3    0.14546   0.14475  ###############
   3-4    0.08959   0.08779  #########
   4-5    0.05575   0.05325  ######
   5-6    0.03442   0.03230  ###
   6-7    0.02147   0.01959  ##
   7-8    0.01386   0.01188  #
   8-9    0.00867   0.00721  #
   9-10   0.00531   0.00437  #
  10-11   0.00330   0.00265  
  11-12   0.00216   0.00161  
  12-13   0.00140   0.00098  
  13-14   0.00096   0.00059  
  14-15   0.00064   0.00036  
  15-16   0.00044   0.00022  
  16-17   0.00031   0.00013  
  17-18   0.00025   0.00008  
  18-19   0.00017   0.00005  
  19-20   0.00014   0.00003  
   >20    0.00056   0.00005  
```

Genuine increments above 10: 1.032 % (χ² for 2 degrees of freedom: 0.674 %).
Fixed minus double χ² increment on tracks both accepted, up to the first differing decision of the vertex: RMS 0.01297, largest 0.3194.

Updates per event by quantile:

| 0 % | 25 % | 50 % | 75 % | 100 % |
|---|---|---|---|---|
| 66 | 125 | 132 | 135 | 153 |

### Paired vertices, 288 updates per event

| Figure | Value |
|---|---|
| Events | 10000 |
| Updates per event, min / mean / max | 252 / 288 / 288 |
| Events at exactly 288 updates | 9998 |
| Seeds per event, mean | 8 |
| Vertices with no accepted track | 0 of 79999 |
| Vertices over 48 candidates, candidates dropped | 0, 0 |
| Genuine tracks accepted | 99.00 % of 1439982 |
| Fake tracks accepted | 0.00 % of 0 |
| Used tracks, reported momenta | 1426573, 1426573 |
| Decisions that differ, fixed against double | 171 of 2879963 updates, in 163 vertices |
| Matched vertices, double / fixed / both | 79999 / 79999 / 79999 |
| Duplicates, unmatched (double) | 0, 0 |

Resolution is the half width of the central 68.27 % of fitted minus true position, on vertices matched in both fits. The pull width is the same measure of (fitted − true) / σ, with σ from the fit's own C.

All vertices matched in both fits (79999 vertices):

| Axis | Resolution double (µm) | Resolution fixed (µm) | Fixed / double − 1 | RMS double (µm) | Pull width double | Pull width fixed | Pull RMS double |
|---|---|---|---|---|---|---|---|
| x | 9.235 | 9.228 | -0.08 % | 9.29 | 1.019 | 1.019 | 1.019 |
| y | 9.175 | 9.175 | +0.00 % | 9.26 | 1.014 | 1.015 | 1.015 |
| z | 189 | 189 | -0.02 % | 191.1 | 1.045 | 1.046 | 1.048 |

Vertices with at least 90 % of their accepted tracks from the matched vertex (79793 vertices):

| Axis | Resolution double (µm) | Resolution fixed (µm) | Fixed / double − 1 | RMS double (µm) | Pull width double | Pull width fixed | Pull RMS double |
|---|---|---|---|---|---|---|---|
| x | 9.23 | 9.224 | -0.06 % | 9.288 | 1.019 | 1.019 | 1.018 |
| y | 9.173 | 9.175 | +0.02 % | 9.258 | 1.014 | 1.015 | 1.015 |
| z | 188.7 | 188.6 | -0.08 % | 190.4 | 1.043 | 1.044 | 1.045 |

Fixed minus double position, RMS: x 0.2025 µm, y 0.1943 µm, z 4.537 µm.

Pull means, double: x -0.007, y -0.001, z +0.002.

χ² increment of genuine tracks (the matched true vertex's own) offered to their vertex, double fit, against the χ² distribution for 2 degrees of freedom, P(χ² > c) = exp(−c/2):

```
  range     observed  expected
   0-1    0.38779   0.39347  #######################################
   1-2    0.23940   0.23865  ########################
   2-3    0.15066   0.14475  ###############
   3-4    0.08789   0.08779  #########
   4-5    0.05290   0.05325  #####
   5-6    0.03203   0.03230  ###
   6-7    0.01935   0.01959  ##
   7-8    0.01167   0.01188  #
   8-9    0.00720   0.00721  #
   9-10   0.00438   0.00437  
  10-11   0.00266   0.00265  
  11-12   0.00162   0.00161  
  12-13   0.00093   0.00098  
  13-14   0.00063   0.00059  
  14-15   0.00035   0.00036  
  15-16   0.00022   0.00022  
  16-17   0.00013   0.00013  
  17-18   0.00008   0.00008  
  18-19   0.00005   0.00005  
  19-20   0.00003   0.00003  
   >20    0.00005   0.00005  
```

Genuine increments above 10: 0.673 % (χ² for 2 degrees of freedom: 0.674 %).
Fixed minus double χ² increment on tracks both accepted, up to the first differing decision of the vertex: RMS 0.01237, largest 0.3457.

Updates per event by quantile:

| 0 % | 25 % | 50 % | 75 % | 100 % |
|---|---|---|---|---|
| 252 | 288 | 288 | 288 | 288 |

