# Update-lane datapath, out-of-context timing

`lane_math` was synthesized and placed on its own, with the commands below (also `make ooc-lane-math`), on three seeds side by side. The datapath is bit-exact with the model (`make lane-math-check`, 3,916 updates of 196 vertices at full rate with forwarding, and 20,000 updates with flipped or random input bits, no mismatch) in every version listed here.

```
yosys -p "read_slang rtl/lane/lane_fmt_pkg.sv rtl/lane/lane_recip_table.sv rtl/lane/lane_math.sv --top lane_math; synth_ecp5 -top lane_math -json build/ooc/lane_math.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed N --json build/ooc/lane_math.json --freq 100
```

## Result

The lane does not close. The version described in this section routes at 32.3 to 32.9 MHz on three seeds against the 75 MHz lane clock, so the 6-clock recursion is more than twice too slow. A lane takes 26 MULT18X18D, as planned, no block RAM, 10,079 LUT4 and 1,324 carry cells (about 12,700 LUT-equivalents) and 3,075 registers. Four lanes would need about 51,000 LUT-equivalents, against 17,600 in the requirements' estimate for the lanes and 83,640 on the device.

| Version | LUT4 | CCU2C | FF | MULT18X18D | Fmax, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|
| 64-bit intermediates | 10,737 | 3,640 | 2,933 | 26 | 22.2 placer estimate, not routed |
| each intermediate at its own width, rounding on a 19-bit carry | 10,228 | 1,477 | 2,930 | 26 | 26.6 / no result / 27.9 |
| position saturates instead of refusing, cut·m moved to S5, one-hot phase | 9,969 | 1,475 | 2,934 | 26 | stopped / stopped / 29.7 |
| AND-OR operand select, position update as one adder | 10,198 | 1,324 | 2,934 | 26 | 28.4 / 30.0 / 30.1 |
| operands of S2 to S6 registered a clock ahead | 10,137 | 1,321 | 3,075 | 26 | 33.5 / 30.6 / 32.9 |
| outputs held between results | 10,079 | 1,324 | 3,075 | 26 | 32.5 / 32.3 / 32.9 |

Seed 2 of the second row left no routed figure in its log. The first two seeds of the third row were stopped when the fourth version superseded them.

## Cause

Every stage runs an operand select, an 18×18 multiply and its post-processing in one lane clock, and the six stages form the recursion, so none of them can be split. The worst routed path of the fourth version (seed 3, 33.2 ns) was in S2:

```
Info:   clk-to-q  0.46  0.46 Source phase_hot_TRELLIS_FF_Q_1.Q
...                        operand select, three LUT levels and the phase fan-out, to 4.10
Info:      logic  3.50  9.53 Source ..._MULT18X18D_...
...                        sum of two products (carry chain) to 13.71
...                        alignment shift, then the wide R sum (carry chain) to 22.07
...                        S11 scaling shift, rounding, saturation check, bad flag, 11 LUT levels, to 33.24
```

Only 4 ns of the 33 are the multiplier's own, and about 6 ns go to the operand select, which the sharing of multipliers between phases needs. The rest is the hat-space arithmetic after the products: variable alignment shifts by exponents, the sums, rounding with saturation and the refusal flag. The other stages hold the same kind of chain (S4 also a leading-one search and the reciprocal table before its multiply, S6 the renormalization), so moving logic between stages cannot bring the sum of the six under 6 × 13.3 ns = 80 ns. We estimate that sum at 130 ns or more from the paths seen.

Registering the operands a clock ahead (fifth row) took the select off the multiplier input of S2 to S6 and gained 10 %. The worst path then moved to S1 (29.9 ns, seed 1, and 30.4 to 31.0 ns in the last row), whose operands come from the ports in the issue clock. It runs 1.6 to 2.0 ns of select, the multiplier, two sums, the alignment shift by q − a, the sum with the z-column term of Ĉ, the rounding and the selection of the S2 operands.

To see what the shifts cost, we built a copy of the last version with every shift amount tied to a constant (the arithmetic is then wrong, so this measures timing and area only, build/numerics/noshift, seed 1). It needs 3,784 LUT4 instead of 10,079, so the shifters hold about 6,300 LUT4, and it routes at 42.4 MHz instead of 32.5. Its worst path (23.6 ns) is the reciprocal in S4: the compare of det with its floor, the leading-one search, the segment table, the interpolation multiply and the subtraction, then the select into the S5 operands. So even without shifts the reciprocal needs more than one clock.

Closing at 75 MHz needs each stage cut to about one multiply, one sum and one rounding, that is, no variable shift and no leading-one search behind a multiplier, and the reciprocal spread over two stages. The known routes are:

- Register the multiplier operands a clock ahead. This is a retiming with no change to the arithmetic and is in the last two rows, for S2 to S6.
- Move every shift whose amount is known at issue (p, q, ks and the V exponents) onto values that are ready a stage early, which changes the rounding and so the model.
- Form R from C in one multiply level with products of H entries supplied by the core, which frees a stage for the reciprocal and the renormalization at the cost of about 13 more products per update (28 to 30 multipliers per lane).

We have not tried the last two.

## Cost of a longer recursion

A context issues again only a whole number of 3-clock slots after its last issue, so a recursion of 9 or 12 lane clocks makes a 48-track vertex take 48 × 9 = 432 clocks (5.76 µs) or 576 clocks (7.68 µs) instead of 288 (3.84 µs). The plan's latency budget has 0.87 µs of margin, so 9 clocks already misses the 10 µs limit by about 1 µs at full load, as the design review found for this loop. The present datapath would need about 15 lane clocks.

## Whole lane

`make ooc-lane` runs the same flow on `update_lane` (queues, issue, datapath and results with both clocks). In the first runs LUT mapping did not finish. ABC9 ran for more than 35 minutes on the flattened lane, and again for 34 minutes with `synth_ecp5 -noflatten` (which still left one module of 73,093 AND gates). Both runs were stopped. Before mapping the lane held:

```
    6,067 TRELLIS_FF
       14 DP16KD
       26 MULT18X18D
       59 TRELLIS_DPR16X4
    1,544 CCU2C
```

So the control around the datapath adds about 3,000 registers, and the lane takes 14 block RAMs, 56 for four lanes against the requirements' 24.

With the scratchpad `abc9.verify` at 0 the whole lane (with the v8 datapath and the lane control then in the working tree) maps in 86 s. We placed and routed it on seed 1 only:

```
    13,362 LUT4, 1,427 CCU2C, 4,526 TRELLIS_FF, 26 MULT18X18D, 13 DP16KD, 109 TRELLIS_DPR16X4
Info: Max frequency for clock 'lane_clk': 24.49 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock 'core_clk': 56.75 MHz (FAIL at 100.00 MHz)
```

The worst lane_clk path (40.8 ns, 13.5 ns logic and 27.3 ns routing) starts at the context state of the lane control and runs through the selection of the issued state into S1 and on to an S2 overflow flag. In the whole lane S1 therefore also carries the context read and the forwarding of the last result, which the out-of-context datapath does not see because its ports are unconstrained there.

## Bit-exact restructuring

A change to the arithmetic of the model changes the committed test cases (tests/cases/model) and needs the fit study again, so we first took what the RTL can gain while computing exactly the model's integers. The model, the test cases and the fit study are unchanged. The datapath in the repository is the last row of the table below (v8). Each version passed the lane_math testbench with no mismatch (3,916 updates of 196 vertices and 20,000 fuzzed updates), and v7 and v8 also passed every line of the fixed, lanetb, model, unpack and output lists.

- v1. Intermediates whose overflow refuses the update wrap instead of saturating. A refused update returns its state unchanged with the largest increment, so a wrapped value never reaches an output. r̂ᵀ·ũ/2^E, which decides acceptance, and the renormalized Ĉ' keep their saturation. The leading one of det is searched only over bits 22 to 34 (a smaller det is refused), and the renormalization takes the leading one of the OR of the positive transverse diagonals, by pairs of bits, instead of a 44-bit compare and a full leading-one search. The V terms of R are formed in S1.
- v2 and v3. The alignment shift of the S2 products and the ks scaling after the sum folded into one floor, with the V and z-column terms shifted beside the multipliers. The 56-bit sums and their shifters cost 1,900 to 2,700 LUT4 and gained nothing. Dropped.
- v4. v1 with the rounding halves of S2 added to the terms that are ready early, so that no increment follows a sum. Slower than v1. Dropped.
- v5. v1 with one phase register copy per multiplier, the rounding half of P̂ row 1 added to its z-column term, the V and z-column terms of R̂01 and R̂11 added beside the multipliers, and the reciprocal's base minus rounded step taken as one subtraction.
- v6. v5 with every overflow check done by a mask on the unshifted value. 1,760 LUT4 more and slower. Dropped.
- v7. v5 with the overflow flags registered beside the stage results and ORed into the refusal a stage later, so the refusal no longer gathers flags from across the multiplier row in one clock.
- v8. v7 with the mask checks in S2 only, where the flags follow two variable shifts.
- v9. v8 with the rounding-only overflow of the S2 results checked on the registered values a stage later. Same speed within the spread of seeds, 770 LUT4 fewer. Not taken, because v8 had already passed every list.

| Version | LUT4 | CCU2C | FF | MULT18X18D | Fmax, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|
| outputs held between results (before) | 10,079 | 1,324 | 3,075 | 26 | 32.5 / 32.3 / 32.9 |
| v1 | 9,926 | 1,290 | 3,115 | 26 | 36.1 / 36.0 / 35.1 |
| v2 | 12,676 | 1,316 | 3,168 | 26 | 33.2 / 35.1 / not run |
| v3 | 11,855 | 1,322 | 3,169 | 26 | 36.4 / 35.5 / not run |
| v4 | 11,364 | 1,291 | 3,230 | 26 | 35.2 / 34.6 / 35.1 |
| v5 | 10,375 | 1,253 | 3,263 | 26 | 36.9 / 35.7 / 36.0 |
| v6 | 12,135 | 1,267 | 3,263 | 26 | 34.3 / 34.7 / 35.3 |
| v7 | 10,379 | 1,254 | 3,297 | 26 | 36.9 / 36.9 / 35.9 |
| v8 (in the repository) | 10,638 | 1,259 | 3,297 | 26 | 38.6 / 39.6 / 38.2 |
| v9 | 9,871 | 1,260 | 3,351 | 26 | 37.4 / 39.5 / 38.9 |

The synthesis of these runs set the Yosys scratchpad `abc9.verify` to 0, as `make ooc-lane-math` now does. The "before" row is the earlier run without it. The gain is 18 % at 5 % more LUT-equivalents (13,156 against 12,727), and the lane is still at half of the 75 MHz lane clock.

The worst path of v8 is in S2 on every seed. It starts at a phase copy or an operand register, runs through the multiplier, the sum of two products, the alignment shift and the V term into the overflow check of S10·2^(ks/2), and ends at its flag register:

```
v8 seed 1: Info: 9.92 ns logic, 15.95 ns routing    (25.87 ns)
v8 seed 2: Info: 9.96 ns logic, 15.27 ns routing    (25.23 ns)
v8 seed 3: Info: 10.04 ns logic, 16.11 ns routing   (26.15 ns)
```

Routing is now 60 % of the path. The 26 multipliers of a lane spread along a DSP row, and every stage gathers products from across it and sends operands back across it, so a stage pays two or three long routes besides the 3.5 ns of the multiplier. The logic alone of the worst path (about 10 ns) already fills three quarters of the 13.3 ns lane period, so retiming the same arithmetic cannot be expected to close the lane. The routes that change the arithmetic, listed above, remain, and each needs new test cases from the model.

The lane_math testbench did not catch three of five faults planted in copies of v8's overflow flags: the flag of P̂ row 0 in S1 forced to zero, the flag of S10·2^(ks/2) forced to zero, and the rounding-only overflow of r̂0 left out. The flags of M̃ and of R̂01·2^(ks/2) forced to zero were caught by the fuzzed updates. Because the RTL now wraps where the model saturates, an overflow check that the testbench does not reach is no longer backed by the saturation, so these checks rest on review until the testbench drives each overflow on its own. We tried a directed run that pushes one field of a real update toward the end of its range and keeps the updates refused through one overflow alone. It reached the residual, R̂01·2^(ks/2), M̃, n_z·Ĉzz, P̂·ũ and r̂ᵀ·ũ (and S11·2^ks once), but not P̂, w_z, R̂, S10, K̃, ũ or n_z, and it caught none of the three missed faults, so it is not in the repository.

## Not done

- The routes that change the arithmetic (moving the shifts known at issue onto values ready a stage early, R in one multiply level, fixed scaling from the range study).
- A testbench run that drives every overflow check of the datapath on its own.
- Routed figures of the whole lane on more than one seed.
- A timing report per stage. nextpnr reports only the worst path, so the other stages were judged from that path and the logic they hold.
