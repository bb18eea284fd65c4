Numerics
========

Each update lane runs the gain-form Kalman update of the reference documents (Online track reconstruction using Kalman filters on FPGAs, "Kalman Filter - equations") in fixed point, with the reciprocal of det R applied last. The C++ model (``model/src/fixed.cpp``) and the RTL (``rtl/lane/lane_math.sv``) compute the same integers at every step, so the model is the reference for the lane bit for bit.

Scaled form
-----------

Every length in the lane is an integer number of L = 1/8 µm, so d0 (1 µm) and z0 (5 µm) of the track word map to lane units exactly. The covariance is held as C = D·Ĉ·D with D = diag(2\ :sup:`a`, 2\ :sup:`a`, 2\ :sup:`b`) L. After every accepted update the lane chooses a (``scale_t``) so that the larger of Ĉ\ :sub:`xx` and Ĉ\ :sub:`yy` lies in [0.5, 2), and b (``scale_z``) so that Ĉ\ :sub:`zz` does. From the beam spot C\ :sub:`zz`/C\ :sub:`xx` is about 2\ :sup:`23`, which no single block exponent can hold.

The track covariance comes the same way, V = E·V̂·E with E = diag(2\ :sup:`e0`, 2\ :sup:`e1`) L. Each update is computed in a hat space whose row scales are

- p = max(a, e0) for the d0 row,
- q = max(b, f) for the z0 row, with f = max(e1, a + 3),

so that every entry of Ĝ = diag(2\ :sup:`-p`, 2\ :sup:`-q`)·H·D has magnitude at most 1 (cotθ stays within ±8, which gives the a + 3). In this space P̂ = Ĉ·Ĝ\ :sup:`T`, R̂ = V̂' + Ĝ·P̂, the residual r̂ and the weighted residual ũ = adj(R̂)·r̂ are all of order one, and the update is

- x' = x + D·P̂·ũ / det R̂,
- Ĉ' = Ĉ − K̃·P̂\ :sup:`T` / det R̂ with K̃ = P̂·adj(R̂), then renormalized,
- χ² = r̂\ :sup:`T`·ũ / det R̂, accepted when r̂\ :sup:`T`·ũ ≤ cut·det R̂.

The row scales are known at issue, so the lane applies them to operands where it can. The entries of Ĝ are formed in the issue clock as sinφ and cosφ shifted right by p − a and cotθ·cosφ and cotθ·sinφ shifted right by q − a − 3, and multiply P̂ in S2, so every sum of S2 adds terms that are already aligned. Only the V terms and the z column of P̂, which come from registers, are shifted before they are added. A shift by many bits drops the low bits of an entry whose products are then small against the sum, so the precision of the sum is kept. S1 multiplies Ĉ by the unshifted H straight from the ports and shifts its two product sums per row by p − a and q − a − 3, because the exponent logic and a shifter in front of its multipliers would lengthen the issue path of the lane.

The zz element without cancellation
-----------------------------------

At the first update from the beam spot C\ :sub:`zz`/V\ :sub:`zz` reaches 1.5·10\ :sup:`4` in the range study (runs/model-range-study.md), and Ĉ\ :sub:`zz` − M̃\ :sub:`zz`/det would lose 14 of its 17 bits. The lane therefore forms that element as the zz entry of (I − K·H)·C,

  det·Ĉ'\ :sub:`zz` = n\ :sub:`z`·Ĉ\ :sub:`zz` − K̃\ :sub:`z0`·P̂\ :sub:`z0` − K̃\ :sub:`z1`·w\ :sub:`z`,

where n\ :sub:`z` = R̂\ :sub:`00`·S\ :sub:`11` − R̂\ :sub:`01`·S\ :sub:`10` is det·(1 − K\ :sub:`z1`), S\ :sub:`11` and S\ :sub:`10` are the sums for R̂\ :sub:`11` and R̂\ :sub:`10` taken before the term that carries Ĉ\ :sub:`zz`, and w\ :sub:`z` is P̂\ :sub:`z1` without its Ĉ\ :sub:`zz` term. Nothing large is subtracted. S\ :sub:`11`, S\ :sub:`10` and R̂\ :sub:`01` are scaled up by 2\ :sup:`ks` and 2\ :sup:`ks/2` with ks = min(14, 2·max(0, b − f)), which is known at issue, so their products keep full precision while C\ :sub:`zz` still dominates. The form costs three multipliers more than Ĉ − M̃/det.

The scaling by 2\ :sup:`ks/2` assumes that C\ :sub:`xz` and C\ :sub:`yz` are small while C\ :sub:`zz` ≫ V\ :sub:`zz`. That holds for a beam spot without tilt, which is why OPEN takes the widths and ignores the slope registers. A tilted beam spot would overflow R̂\ :sub:`01`·2\ :sup:`ks/2` and the update would be refused.

Lane interface
--------------

``lane_fmt_pkg`` lays out the state and the UPDATE payload as packed structures, most significant field first. The OPEN payload is a state built by the core (see Core-side conversions).

.. list-table:: ``lane_state_t``, 198 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 197:180, 179:162
     - ``x``, ``y``
   * - 161:140
     - ``z``
   * - 139:122, 121:104, 103:86, 85:68, 67:50, 49:32
     - ``cxx``, ``cxy``, ``cxz``, ``cyy``, ``cyz``, ``czz`` (Ĉ)
   * - 31:27, 26:22
     - ``scale_t`` (a), ``scale_z`` (b)
   * - 21:6
     - ``chi2``, the χ² sum
   * - 5:0
     - ``naccepted``

.. list-table:: ``lane_upd_t``, 192 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 191:172, 171:150
     - ``m0`` (d0), ``m1`` (z0)
   * - 149:132, 131:114
     - ``sin_phi``, ``cos_phi``
   * - 113:96, 95:78
     - ``cot_cos``, ``cot_sin``
   * - 77:60, 59:42, 41:24
     - ``v00``, ``v01``, ``v11`` (V̂)
   * - 23:19, 18:14
     - ``v_exp0`` (e0), ``v_exp1`` (e1)
   * - 13:0
     - ``cut``

.. list-table:: ``lane_math`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     - lane clock, synchronous reset (active high) that clears the phase, the stages in flight and ``done``
   * - ``phase``
     - out
     - 0, 1, 2 repeating, 0 in the first clock after reset
   * - ``issue``, ``state_in``, ``upd_in``
     - in
     - sampled in a clock with ``phase`` = 0, ignored otherwise
   * - ``done``
     - out
     - one clock, 6 clocks after the issue
   * - ``state_out``, ``accepted``, ``chi2_inc``
     - out
     - valid with ``done`` and held until the next result. ``state_out`` equals ``state_in`` when the update is not accepted.

The datapath holds no state of its own besides the updates in flight.

Formats
-------

All multiplier operands are 18-bit signed. A quantity marked "checked" that leaves the two's-complement range of its width marks the update bad, and a bad update is refused with the largest χ² increment, whatever the cut. The model checks the value and keeps it, while the RTL lets it wrap and only raises the flag. A refused update returns its state unchanged, so the two agree at every output and differ only in the trace of a refused update. r̂\ :sup:`T`·ũ/2\ :sup:`E` and the renormalized Ĉ' saturate to ±131,071 in both. Ranges are from ``build/model/fixed_study --events 2000`` (12,496 vertices, 258,291 updates of the default generator), as the largest magnitude over updates that the double-precision fit accepts, and over all updates where that differs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - LSB
     - Range
     - Seen in the study
   * - x, y (state)
     - 18
     - L
     - ±16.4 mm
     - 54 to 147 µm, −94 to 1 µm
   * - z (state)
     - 22
     - L
     - ±262 mm
     - ±137 mm
   * - Ĉ, six entries (state)
     - 18
     - 2\ :sup:`-16`
     - ±2
     - diagonal [0.5, 2), xy ±0.84, xz and yz ±0.19
   * - a, b (state)
     - 5
     - exponent of L
     - 0 to 27 used
     - a 6 to 7, b 10 to 18
   * - χ² sum (state)
     - 16
     - 2\ :sup:`-6`
     - 0 to 1023.98, saturating
     -
   * - accepted count (state)
     - 6
     - 1
     - 0 to 63, saturating
     -
   * - m0 = d0 (payload)
     - 20
     - L
     - ±65.5 mm
     - ±2 mm
   * - m1 = z0 (payload)
     - 22
     - L
     - ±262 mm
     - ±164 mm
   * - sinφ, cosφ (payload)
     - 18
     - 2\ :sup:`-16`
     - ±2
     - ±1
   * - cotθ·cosφ, cotθ·sinφ (payload)
     - 18
     - 2\ :sup:`-13`
     - ±16
     - ±5.47
   * - V̂, three entries (payload)
     - 18
     - 2\ :sup:`-16`
     - ±2
     - diagonal [0.5, 2)
   * - e0, e1 (payload)
     - 5
     - exponent of L
     - 0 to 31
     - e0 7 to 9, e1 12 to 13
   * - cut (payload)
     - 14
     - 2\ :sup:`-6`
     - 0 to 255.98
     - 9.203 (9.21 rounded)
   * - Ĝ entries (sinφ, cosφ, cotθ·cosφ, cotθ·sinφ shifted)
     - 18
     - as the payload
     - as the payload
     -
   * - P̂
     - 18
     - 2\ :sup:`-14`
     - ±8, checked (row 0 never leaves it)
     - 2.0
   * - r̂ (residual)
     - 18
     - 2\ :sup:`-11`
     - ±64, checked
     - 5.8 accepted, overflows on fakes
   * - R̂, −R̂\ :sub:`01`, S\ :sub:`11`·2\ :sup:`ks`, S\ :sub:`10` and R̂\ :sub:`01` times 2\ :sup:`ks/2`
     - 18
     - 2\ :sup:`-14`
     - ±8, checked
     - 3.9, 1.9, 0.2, 0.3
   * - det R̂
     - 31
     - 2\ :sup:`-23`
     - below 2\ :sup:`-6` refused
     - 0.32 to 9.5
   * - K̃
     - 18
     - 2\ :sup:`-13`
     - ±16, checked
     - 5.3
   * - ũ
     - 18
     - 2\ :sup:`-9`
     - ±256, checked
     - 13 accepted, 207 any
   * - n\ :sub:`z`·2\ :sup:`ks`
     - 18
     - 2\ :sup:`-12`
     - ±32, checked
     - 4.6
   * - M̃/2\ :sup:`E` (det = m·2\ :sup:`E`, m in [1, 2))
     - 18
     - 2\ :sup:`-14`
     - ±8, checked
     - 1.2
   * - n\ :sub:`z`·Ĉ\ :sub:`zz`/2\ :sup:`E`
     - 18
     - 2\ :sup:`-12`
     - ±32, checked
     - 3.8
   * - P̂·ũ/2\ :sup:`E`
     - 18
     - 2\ :sup:`-11`
     - ±64, checked
     - 8.1 accepted, overflows on fakes
   * - r̂\ :sup:`T`·ũ/2\ :sup:`E`
     - 18
     - 2\ :sup:`-8`
     - ±512, saturates the increment only
     - 27 accepted
   * - 1/m
     - 18
     - 2\ :sup:`-17`
     - (0.5, 1]
     -
   * - Ĉ' before renormalization, xx, xy, yy
     - 29
     - 2\ :sup:`-23`
     -
     -
   * - Ĉ' before renormalization, xz, yz
     - 33
     - 2\ :sup:`-28`
     -
     -
   * - Ĉ' before renormalization, zz
     - 41
     - 2\ :sup:`-33`
     -
     -
   * - χ² increment (``chi2_inc``, ``CHI2_W``)
     - 14
     - 2\ :sup:`-6`
     - 0 to 255.98, saturating
     -

Operands with little headroom in use were given wide ranges on purpose. P̂, R̂ and K̃ use at most a half of theirs, so a fit with a wider beam spot or resolution table is refused only well outside the generator's ranges. R̂\ :sub:`01` is carried negated, so that every product with it in S3 is added.

Rounding
--------

Every product is floored to a few bits below the result before it enters a sum, so that the sums are 20 to 38 bits wide. Each result is then narrowed in one of two ways.

- Half up, as a carry into the sum or as one increment after it: r̂, ũ, n\ :sub:`z`, the reciprocal and the new position. The residual keeps half-up rounding because at the first update its LSB is 16 µm in z.
- Round to odd: the value is floored and its LSB is set when a dropped bit is set. The error is below one LSB and near zero on average, an exact value (zero in particular) stays exact, and no carry chain follows the shift. This is used for the Ĝ entries, P̂, R̂ and its scaled sums, K̃, the three quantities divided by det (M̃, n\ :sub:`z`·Ĉ\ :sub:`zz`, P̂·ũ), r̂\ :sup:`T`·ũ and the renormalized Ĉ'.

Plain truncation would bias every narrowed value by half an LSB, and a set LSB without the sticky test would turn exact zeros such as P̂\ :sub:`z0` at the beam spot into one LSB, which the zz form then multiplies by the large K̃\ :sub:`z0`. The position saturates instead of refusing the update, so the accept decision does not wait for the new position.

Updates outside the envelope p − a, q − b, p − e0 ≤ 7, q − a ≤ 18, q − e1 ≤ 15, p ≤ 15 and b ≤ 27 are refused, because the shifters are no wider. The renormalization moves a by at most one (sa in [−1, 1]) and b by at most eight (sb in [−1, 8]), so a transverse block that shrank by more than 4 in one update, or a z block by more than 4\ :sup:`8`, is left below 0.5 and the next update normalizes it.

Reciprocal
----------

det R̂ is normalized by a leading-one search to m·2\ :sup:`E` with m in [1, 2) (18 bits). 1/m comes from 64 segments indexed by the six bits below the leading one. Each segment holds a base (17 bits) and the drop over the segment (16 bits, LSB 2\ :sup:`-21`), and the remaining 11 bits interpolate linearly through one multiplier. The line of each segment is the secant lowered by half its largest gap to 1/x, so the error is split above and below. Over all 2\ :sup:`17` mantissas the result differs from 2\ :sup:`34`/m by at most 4.6 LSB (relative error 2\ :sup:`-14.8`). The table is a case statement in LUTs (``rtl/lane/lane_recip_table.sv``), written by ``model/tools/fixed_tables.cpp`` from the model's own table, so no block RAM needs ECC for it. The lane refuses an update whose det R̂ is below 2\ :sup:`-6`, which keeps E in [−6, 5] and every shift by E within four bits.

The reciprocal is spread over two stages. S3 forms det R̂, finds its leading one and registers the mantissa and E. S4 reads the table from the registered mantissa, interpolates and subtracts, and the rounding by E in S4 and S5 takes E from a register.

Stage schedule
--------------

The lane issues in phase 0 of a 3-clock phase counter. An update occupies stage S\ *k* in clock t + k − 1 and returns its state in clock t + 6. Stages S1 and S4 run in phase 0, S2 and S5 in phase 1, S3 and S6 in phase 2, so each multiplier serves one stage in each phase. The operands of S2 to S6 are registered a clock ahead from the results of the stage before. Those of S1 come straight from the ports in the issue clock, and those of the reciprocal's interpolation from the table in S4. An operand that changes in every stage has one register per loading phase, which is cleared in the other phases, and the multiplier input is the OR of these registers. The overflow flags of each stage are registered with its results and ORed into the refusal in the next stage, which is still before the decision in S6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Products
   * - S1
     - P̂ = Ĉ·Ĝ\ :sup:`T` and w\ :sub:`z`, row scales, Ĝ entries for S2, envelope checks
     - 12
   * - S2
     - H·x (4), R̂, S\ :sub:`10`, S\ :sub:`11` (6), residual r̂
     - 10
   * - S3
     - det R̂ (2) and its leading one, K̃ (12), ũ (4), n\ :sub:`z` (2)
     - 20
   * - S4
     - reciprocal from the table (1), M̃ for xx, xy, xz, yy, yz (10), zz correction K̃\ :sub:`z0`·P̂\ :sub:`z0` + K̃\ :sub:`z1`·w\ :sub:`z` (2), n\ :sub:`z`·Ĉ\ :sub:`zz` (1)
     - 14
   * - S5
     - P̂·ũ (6), r̂\ :sup:`T`·ũ (2), M̃·(1/m) (6), n\ :sub:`z`·Ĉ\ :sub:`zz`·(1/m) (1), cut·m (1), Ĉ' in the old scale
     - 16
   * - S6
     - P̂·ũ·(1/m) (3), χ² increment (1), decision, new position, renormalization
     - 4

Phase 0 needs 12 + 14 = 26 multipliers, phase 1 10 + 16 = 26 and phase 2 20 + 4 = 24, so a lane has 26 MULT18X18D and the four lanes 104. With about 16 for the other units the design stays under 140 of the device's 156.

The multipliers are assigned so that an operand that an update uses in consecutive stages stays in its register, and the sums that have the same format in different stages share their logic. Multipliers 20 and 22 take their first operand from the same shared rounding in S4, S5 and S6 (K̃\ :sub:`x0`, M̃\ :sub:`xx` and the step of x on 20, K̃\ :sub:`y0`, M̃\ :sub:`yy` and the step of y on 22), so that operand is loaded in every clock without a select.

.. list-table::
   :header-rows: 1

   * - Multipliers
     - Stages served, in time order
     - Operand kept between stages
   * - 0 to 9
     - S1, S2, S3 of one update
     - a P̂ entry from S2 to S3 on 0 to 3
   * - 10, 11
     - S3, S1 of the next update, S5
     - r̂\ :sub:`0`, r̂\ :sub:`1` from S3 to S5
   * - 12 to 19
     - S3, S4, S5 of one update
     - a P̂ entry from S3 to S5 on 12 to 16, from S3 to S4 on 18 and 19
   * - 20 to 25
     - S4, S5, S6 of one update
     - 1/m from S5 to S6 on 20 to 23

The pairs 12-13 to 22-23 each have one adder and one rounding to odd by a variable amount, which gives M̃/2\ :sup:`E` in S4, four entries of K̃ in S3 on the pairs up to 18-19, and P̂·ũ/2\ :sup:`E` in S5 on the pairs up to 16-17. One more rounding by E gives n\ :sub:`z`·Ĉ\ :sub:`zz`/2\ :sup:`E` in S4 and r̂\ :sup:`T`·ũ/2\ :sup:`E` in S5. Eleven roundings by E would otherwise be needed.

Multipliers against the requirements' estimate
----------------------------------------------

The requirements give 64 multipliers to the four lanes. At 75 MHz these supply 64 × 75 MHz × 3.2 µs = 15,360 multiplier-cycles per event, or 53 per update at 288 updates, while an update needs 63 products in the plan's gain form and 76 in ours. Applying 1/det last costs a separate product for each corrected quantity, and the zz form adds four. The estimate and the required load of 288 updates in 3.2 µs cannot both hold, and the 6-clock recursion makes it worse because a product in the loop cannot wait for a free multiplier. We keep the external load and use 104 multipliers for the lanes, 40 more than the estimate. In the formats here the linearization needs two products per track and the smoother ten.

Core-side conversions
---------------------

These run in the core and are given bit for bit by ``model/src/fixed_core.cpp``.

- Linearization. sinφ and cosφ are read from a table of 4,096 entries indexed by the top 12 bits of φ0, each the value at its bin centre rounded to 2\ :sup:`-16`. cotθ·cosφ and cotθ·sinφ are the products of the 16-bit cotθ with those entries, rounded to 2\ :sup:`-13`. m0 = 8·d0 and m1 = 40·z0. V̂, e0 and e1 are copied from the resolution table.
- Resolution table. V of each bin is stored as V̂ with e = ⌊(log\ :sub:`2` V\ :sub:`ii` + 1)/2⌋ per row, so the diagonal of V̂ lies in [0.5, 2). Each gain entry G\ :sub:`ij` is an 18-bit mantissa with its own shift, in units of 2\ :sup:`-4` track-word LSB of p\ :sub:`i` per L, because the z0 column is about 2\ :sup:`8` below the d0 column.
- Beam-spot registers and OPEN. The registers hold x and y (16 bits, 0.5 µm), z (16 bits, 5 µm), σx and σy (16 bits unsigned, 2\ :sup:`-4` µm), σz (16 bits unsigned, 1 µm) and the slopes dx/dz and dy/dz (16 bits, 2\ :sup:`-20`), which OPEN does not use. OPEN sets x = 4·x\ :sub:`reg`, y = 4·y\ :sub:`reg`, z = 40·z\ :sub:`reg`, a = ⌊(msb(max(σx², σy²)) − 1)/2⌋, b = ⌊(msb(σz²) + 7)/2⌋, Ĉ\ :sub:`xx` = σx²·2\ :sup:`14−2a` (and yy alike), Ĉ\ :sub:`zz` = σz²·2\ :sup:`22−2b`, all rounded half up, off-diagonal terms, χ² and count zero. The default beam spot gives a = 7 and b = 18.
- Vertex record. x and y are rounded to 0.5 µm (L/4), z to 5 µm (⌊(z + 20)/40⌋), each saturated to 16 bits. Variances are C\ :sub:`ii` = Ĉ\ :sub:`ii`·2\ :sup:`2s−22` µm² encoded as the specification's 12-bit floating format, the χ² sum is shifted to 1/8 and saturated at 4,095.
- Smoother. H·x − m is formed with the same H as the update, rounded to L and saturated to 18 bits. Each correction term g·res is shifted by its entry's shift with rounding, added to p in 2\ :sup:`-4` track-word LSB, and the result is rounded to the momentum entry: q/pT to 2\ :sup:`-14` and saturated, φ to 2π/2\ :sup:`14` modulo 2π, cotθ to 2\ :sup:`-8` and saturated.

Accuracy
--------

``fixed_study`` fits the candidates of each vertex with both the fixed-point path and the double-precision update, in the same order and from the same beam spot, and compares them per vertex. Of 258,291 updates of 2,000 full-load events, 113 decisions differ (all close to the cut), and 364 updates were refused as overflowing, none of which the double fit accepts.

.. list-table::
   :header-rows: 1

   * - Quantity
     - RMS
     - Largest
   * - final x, y, fixed − double, in σ of the double fit
     - 0.014
     - 0.087
   * - final z, in σ
     - 0.009
     - 0.081
   * - final C\ :sub:`xx`, C\ :sub:`yy`, C\ :sub:`zz`, relative
     - 2.3·10\ :sup:`-4`, 2.3·10\ :sup:`-4`, 5.0·10\ :sup:`-4`
     - 3.0·10\ :sup:`-3`
   * - first update C'\ :sub:`zz`, relative
     - 1.4·10\ :sup:`-4`
     - 7.7·10\ :sup:`-4`
   * - first update z, in σ of the new z
     - 0.028
     - 0.18
   * - χ² increment of accepted updates
     - 0.017
     - 0.43

A difference of 0.014 σ adds 0.01 % to the resolution in quadrature, far inside the 5 % target. The resolution and pull figures against the generated truth come from the model's fit study with the fixed-point path (``fit_study --events 10000``): the fixed-point resolution is within −0.08, +0.12 and −0.06 % of double precision in x, y and z on every matched vertex at full load, and the pull widths on vertices at least 90 % pure are 1.017, 1.019 and 1.041. The largest part of the x, y difference is the 1/8 µm grain of the stored position, which a random walk over 48 updates turns into about 0.1 µm. Rounding to odd costs about half a bit against half-up rounding, which shows in the covariance (1.5·10\ :sup:`-4` to 2.3·10\ :sup:`-4` relative on the transverse diagonal).

Limits and open points
----------------------

- The lane does not meet the lane clock out of context. It routes at 49.3 to 50.7 MHz, and at about 7,750 LUT-equivalents per lane it is still near twice the requirements' estimate. The routed figures and the cause are in runs/lane-ooc.md. The worst paths run in S1 and S2, from an operand register through a multiplier, the sums and the alignment shift.
- The lane_math testbench does not drive every overflow check on its own (see runs/lane-ooc.md for the planted faults). Where the RTL wraps, such a check is not backed by saturation.
- At the first update from the beam spot, r̂\ :sub:`1` and the z row of P̂ are quantized on the scale of the beam spot (2\ :sup:`18` L), so the new z carries up to 0.18 σ of error, which later updates dilute. Carrying the first update in the posterior scale would remove it.
- A beam spot with x–z or y–z correlation is not supported (see above).
