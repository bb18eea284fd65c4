Model
=====

The C++ reference model under ``model/`` generates events with their truth, seeds and assigns tracks with the integer rules of the hardware, and fits every vertex both in double precision and through the bit-exact lane arithmetic. Seeding, assignment, the reporting rule and the packet formats are exact, so the RTL must reproduce them bit for bit. The generator and the double-precision fit are references for the figures of merit and have no hardware counterpart.

Generator
---------

Every event is drawn from a ``std::mt19937_64`` engine with an explicit seed. Normal variates come from our own Box-Muller transform, so a given seed gives the same events with any standard library.

- The beam spot is centred at (+100 µm, −50 µm, 0) with widths of 15 µm in x and y and 45 mm in z. Every generated vertex is drawn from it.
- A full-load event has eight vertices and exactly 144 tracks, nine on each of the 16 lanes. Each track is a fake with probability 0.10. A real track belongs to the first vertex with weight 3 and to each other vertex with weight 1.
- pT follows dN/dpT ∝ pT\ :sup:`−3` from 2 to 100 GeV, η is uniform in |η| < 2.4, φ is uniform, and the charge is ±1 with equal probability.
- The true helix passes through its vertex in the straight-line approximation of the track word's definition. Fakes have d0 uniform in ±2 mm and z0 uniform in ±150 mm and are not smeared.
- The measured helix is the truth plus a correlated Gaussian error drawn from the covariance of the track's resolution bin, which is taken from the true |η| and pT. It is then quantized to the track word with rounding to nearest and saturation. The quality byte is random.

Two further loads exist. The Poisson load draws the track count from a Poisson distribution (mean 100, clipped at 144). The paired load has four pairs of vertices 6 mm apart, with pair centres near −60, −20, +20 and +60 mm, and 18 tracks per vertex without fakes. With the paired seeding settings below every track is offered to both vertices of its pair, which gives 288 updates per event.

Lane placement
~~~~~~~~~~~~~~

The tracks of an event are shuffled, and the k-th track goes to lane k mod 16 at position ⌊k/16⌋. Lane counts therefore differ by at most one, positions are filled from 0 without gaps, and the track index is 9·lane + position with lane = 8·group + lane within the group.

Resolution bins
~~~~~~~~~~~~~~~

The resolution bin is 8·(|η| bin) + (pT bin). The |η| bins are 0.3 wide from 0 to 2.4. The pT bin edges are 2, 2.5, 3, 4, 5, 7, 10, 20 and 100 GeV, and a pT above 100 GeV falls in the last bin. Each bin's covariance on (q/pT, φ, cotθ, d0, z0) is built at the bin centre (the mean |η| and the geometric mean of the pT edges).

.. list-table::
   :header-rows: 1

   * - Parameter
     - Width
   * - q/pT
     - sqrt(0.002² + (0.006/pT)²)·(1 + 0.4·|η|) GeV\ :sup:`−1`
   * - φ
     - sqrt(0.0003² + (0.0015/pT)²)·(1 + 0.3·|η|) rad
   * - cotθ
     - sqrt(0.0015² + (0.008/pT)²)·(1 + 0.8·|η|)
   * - d0
     - 15 + 45·(2/pT)·(0.5 + 0.5·|η|/2.4) µm
   * - z0
     - 300 + 1200·sqrt(2/pT)·(0.2 + 0.8·|η|/2.4) µm

pT is in GeV. σ(d0) runs from 16 to 54 µm and σ(z0) from 0.36 to 1.38 mm over the 64 bins. The correlation coefficients are −0.85 for φ with d0, −0.85 for cotθ with z0, +0.6 for q/pT with φ, −0.5 for q/pT with d0 and +0.1 for d0 with z0, and zero otherwise. Every bin's matrix is checked to be positive definite.

From each bin the table keeps V, the 2×2 covariance of m = (d0, z0), and the smoother gain G = Cov(p, m)·V\ :sup:`−1` with p = (q/pT, φ, cotθ).

Seeding
-------

Seeding is integer arithmetic on the track words.

- The histogram has 256 bins. A track falls in bin (z0 >> 8) + 128, the arithmetic shift of the signed z0 field, so a bin is 1.28 mm wide and the bins cover ±163.84 mm.
- A track's weight is the number of k in 1 to 15 with k·|qinvpt| ≤ 2\ :sup:`15`, which is min(15, ⌊pT / 2 GeV⌋) without a divider. A qinvpt of 0 weighs 15, and pT just above 2 GeV weighs 1.
- The sum S(b) is H(b−1) + H(b) + H(b+1), with bins outside 0 to 255 counting as zero.
- The key of bin b is K(b) = 4096·S(b) + H(b). The centre term lets a lone filled bin be its own peak rather than the left edge of a plateau of equal sums.
- Bin b is a candidate when S(b) is at least the threshold, K(b) > K(b−1) and K(b) ≥ K(b+1). Keys outside the histogram are −1.
- Up to eight seeds are chosen from the candidates, largest key first and lower bin on equal keys. After each choice every candidate within two bins of it is removed, so seeds are at least three bins apart.
- The vertex index is the order of choice. A seed's position is the centre of its bin, (b − 128)·256 + 128 in z0 units.

Assignment
----------

- Each track goes to the seed with the smallest |z0 − seed position| (in z0 units), the lower vertex index on equal distances, if that distance is within the near window. A track outside the near window of every seed is not fitted.
- An assigned track also goes to the second-nearest seed if that distance is within the second window.
- A vertex is offered its nearest-seed tracks in track-index order and then its second-nearest tracks in track-index order. Candidates beyond the 48th in that order are dropped, counted and flagged as candidate overflow, so second-nearest tracks are dropped first.
- A track is offered to at most two vertices, so an event has at most 288 updates.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Width
     - Default
     - Paired load
   * - threshold, on S
     - 16 bits
     - 12
     - 12
   * - near window
     - 16 bits, z0 units (5 µm)
     - 2048 (10.24 mm)
     - 2560 (12.8 mm)
   * - second window
     - 16 bits, z0 units (5 µm)
     - 512 (2.56 mm)
     - 2560 (12.8 mm)

Note that a single track of pT above 24 GeV reaches the default threshold alone, so a lone fake can open a vertex. We keep the threshold low because raising it to 20 lost a third of the seeded vertices at full load.

Fit
---

Each vertex starts from the beam-spot position and covariance. For each offered track, with m = (d0, z0) and H from the track word's φ and cotθ, the update is the gain form of the reference documents (Online track reconstruction using Kalman filters on FPGAs, "Kalman Filter - equations") with the forecast as the identity and the reciprocal applied last:

- r = m − H·x, P = C·Hᵀ, R = V + H·P, with V from the resolution bin.
- K̃ = P·adj(R), M̃ = K̃·Pᵀ, and the step P·adj(R)·r.
- The track is accepted when rᵀ·adj(R)·r ≤ cut·det R. Then x' = x + P·adj(R)·r / det R, C' = C − M̃ / det R, the χ² sum grows by rᵀ·adj(R)·r / det R and the accepted count by one.
- A rejected track leaves x, C, the χ² sum and the count unchanged.

The default cut is 9.21, the 99 % point of the χ² distribution for 2 degrees of freedom, because the increment of a genuine track is χ²-distributed with 2 degrees of freedom when V and C are right. The cut then costs 1 % of genuine tracks where vertices are well apart. Most fakes fail it on d0 alone, because their d0 spread of ±2 mm is far outside the beam spot.

The fixed-point fit runs the same candidates in the same order through the ``fixed.hpp`` functions: linearization of the track word, the OPEN state from the beam-spot registers, the lane update, the vertex record and the smoother.

Smoother and reporting
----------------------

Every used track is reported exactly once. Its vertex is the nearest seed's vertex if that fit accepted it, otherwise the second-nearest seed's vertex if that fit accepted it. A track that neither accepted is not reported. The reported momentum is p\ :sub:`s` = p + G·(H·x − m), with x the final position of the reporting vertex and G from the track's resolution bin.

The model's packet files let vertices complete in index order. An entry whose reporting vertex is not its nearest-seed vertex waits when the nearest-seed vertex completes later, and then leaves in a deferred packet under the reporting vertex's index. Deferred packets follow all vertex packets in vertex index order, entries within a packet are in track index order, and the trailer's vertex byte is zero.

The variances of the vertex record are encoded with the smallest exponent e for which ⌊v / 2\ :sup:`e`⌋ is below 128, and the mantissa is truncated. Variances from 2\ :sup:`38` µm² upwards saturate at e = 31, m = 127.

Figures of merit
----------------

A fitted vertex is matched to the true vertex that gave most of its accepted tracks, fakes counting for none, if that vertex gave at least three of them and more than half. A true vertex keeps only the fitted vertex with most of its tracks (lower index on a tie), and any other is counted as a duplicate.

- The resolution on an axis is half the width of the central 68.27 % of fitted minus true position, over the matched vertices. The RMS is given beside it.
- The pull is (fitted − true) / σ, with σ from the fit's own C, and its width is measured in the same way.
- Fixed-point and double-precision resolutions are compared on the vertices matched to the same true vertex in both fits. The target is a fixed-point resolution within 5 % of the double-precision one on each axis.
- The pull target of 0.9 to 1.1 is applied to vertices of which at least 90 % of the accepted tracks come from the matched true vertex. Pulls on every matched vertex are recorded beside it, because a vertex that absorbs tracks of an unresolved neighbour is biased by more than its own C, which is a limit of seeding and not of the fit.
- The χ² increments of genuine tracks (those of the matched true vertex, offered to their own vertex) are histogrammed in unit bins and compared with exp(−a/2) − exp(−(a+1)/2).

Test cases
----------

The files under ``tests/cases/model`` are written by ``make model-cases`` (``model/tools/write_cases.cpp``, four full-load events of seed 1) and are never edited by hand. The CI line ``model/cases-current`` writes them again and fails when they differ from the committed ones, so a change of the model's arithmetic must come with the regenerated files.
