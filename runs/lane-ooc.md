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

A change to the arithmetic of the model changes the committed test cases (tests/cases/model) and needs the fit study again, so we first took what the RTL can gain while computing exactly the model's integers. The model, the test cases and the fit study are unchanged. Until the next section, the datapath in the repository was v8, the last row of the table below. Each version passed the lane_math testbench with no mismatch (3,916 updates of 196 vertices and 20,000 fuzzed updates), and v7 and v8 also passed every line of the fixed, lanetb, model, unpack and output lists.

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

## Operands in the hat space, shared rounding

This version changes the arithmetic, so the model, the committed test cases and the fit study changed with it. doc/numerics.rst describes the result. The changes, in the order we made them:

- The entries of Ĝ (sinφ and cosφ shifted right by p − a, cotθ·cosφ and cotθ·sinφ by q − a − 3) are formed in the issue clock and used as the multiplier operands of S2, and from n3 to n4 of S1 too. No sum of S2 needs an alignment shift any more. Only the V terms and the z column of P̂, from registers, are shifted beside the multipliers. n5 returned S1 to the unshifted H and one shift of each product sum, to keep the exponent logic off the issue path (see Whole lane).
- Every product is floored a few bits below its result before the sum, which takes the sums from 37 to 48 bits down to 20 to 38.
- Most narrowings round to odd with a sticky bit instead of rounding half up, so no 19-bit increment follows them. The residual, ũ, n\_z, the reciprocal and the position keep half-up rounding, where it costs only a carry in. R̂01 is carried negated so that the products with it in S3 are added.
- The leading one of det R̂ is found in S3 and registered with E, so the roundings by E in S4 and S5 no longer wait for it.
- The multipliers are assigned so that an operand stays in its register while an update uses it in consecutive stages, and the pairs 12-13 to 22-23 each have one adder and one rounding by a variable amount that serve K̃ in S3, M̃/2^E in S4 and P̂·ũ/2^E in S5. One more rounding by E serves n\_z·Ĉzz in S4 and r̂ᵀ·ũ in S5. Seven roundings by E remain of eleven.
- The overflow checks that only refuse the update test the two's-complement range, and the envelope and the renormalization of the transverse block were narrowed to what the shifters need (doc/numerics.rst, Rounding).

Sizes are from the hierarchy-kept fast mapping that the other units use (`make lane-math-size`, also the commands of the size table of this round: `read_slang ... --keep-hierarchy`, `scratchpad -set abc9.verify 0`, `synth_ecp5 -noflatten` up to `map_luts`, `abc9 -W 300` with `&st; &if -K 4; &mfs`, then `map_cells`), so they include the reciprocal table (195 LUT4). Fmax is from `make ooc-lane-math` (flat synthesis, three seeds side by side, one core each), on a shared machine at a load of about 16.

| Version | LUT4 | CCU2C | LUT4 + 2·CCU2C | FF | MULT18X18D | Fmax, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|---|
| v8 (before) | 9,438 | 1,267 | 11,972 | 3,297 | 26 | 38.6 / 39.6 / 38.2 |
| n1: Ĝ for S2, products floored, E registered | 7,634 | 1,261 | 10,156 | 2,977 | 26 | not run |
| n2: round to odd by E, pairs shared by S4 and S5, R̂01 negated | 7,282 | 935 | 9,152 | 3,013 | 26 | 45.6 / 46.5 / 45.1 |
| n3: Ĝ for S1, K̃ from the shared pairs, two's-complement checks | 6,624 | 749 | 8,122 | 2,972 | 26 | 48.0 / 47.4 / 48.2 |
| n4 | 6,434 | 742 | 7,918 | 2,957 | 26 | 48.95 / 48.84 / 48.83 |
| n5: S1 on the unshifted H (in the repository) | 6,883 | 772 | 8,427 | 2,957 | 26 | 48.67 / 49.24 / 47.61 |

n4 adds to n3 the renormalization shifts over their own ranges, the accept test on 18 bits, one rounding shared by n\_z·Ĉzz and r̂ᵀ·ũ, and a select instead of a second shifter for the scaled z term of R̂01. n5 gives back 509 LUT-equivalents of n4 for the issue path of the whole lane. The flat synthesis of the out-of-context run gives 7,339 LUT4, 753 CCU2C and 2,988 registers for n5 against 10,638, 1,259 and 3,297 for v8. The datapath is 30 % smaller and 25 % faster, but still 40 % above the 6,000 LUT-equivalents aimed at and at 65 % of the 75 MHz lane clock.

Measured by tying shift amounts to constants in copies of n3 (arithmetic wrong, area only), the remaining shifters cost about 1,100 LUT4 for the seven roundings by E, 830 in S2 (residual by p and q, the ks scalings, the z terms), 730 in S1 (Ĝ entries, V terms, z column) and 500 in the renormalization. The overflow checks take about 400 LUT4. The operand selects, at two to four LUT4 per operand bit by count, come to an estimated 1,400, which we did not measure.

### Worst path

The worst path of n4 is the same on the three seeds (20.4 ns, 8.0 ns logic and 12.5 ns routing), and so is that of n5 on seeds 2 and 3 (20.3 and 21.0 ns). On seed 1 the worst path of n5 (20.6 ns) runs from an operand register of multiplier 10 through the multiplier into the sums of S1, their shift and an operand register of S2, which nextpnr times although the register feeds the multiplier only in the other phases. The path of n4 starts at a phase copy, runs through an operand select into the det multiplier of S3, the subtraction, the leading-one search and the mantissa select, and ends at registers behind the reciprocal table. Synthesis moved the index register of the table (the mantissa of S3) through the table, because Yosys turns the case statement into a ROM and merges its address register, so the table lookup now sits at the end of S3 and S4 starts from its outputs. The worst path of n3 was in S2 (21.5 ns), through the sum of R̂01·2^(ks/2), its three-term sum and its overflow check.

Two variants of n4 were bit-exact and not taken:

| Variant | LUT4 | CCU2C | FF | Fmax, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|
| n4 | 6,434 | 742 | 2,957 | 48.95 / 48.84 / 48.83 |
| det and the one-hot leading one registered in S3, mantissa select and table in S4 | 6,441 | 742 | 2,980 | 49.72 / 48.40 / 49.78 |
| shifts of the Ĝ entries from differences in parallel | 6,449 | 752 | 2,957 | 47.61 / 47.50 / 47.77 |

The first keeps the table in S4 as intended, but the gain is within the spread of the seeds. The second was meant to shorten the path from the ports into S1 and was slower out of context.

### Accuracy

| Figure | v8 | n5 |
|---|---|---|
| Resolution, fixed against double, x / y / z, every matched vertex at full load | −0.03 / +0.20 / −0.03 % | −0.08 / +0.12 / −0.06 % |
| Pull width, vertices at least 90 % pure, fixed, x / y / z | 1.017 / 1.019 / 1.041 | 1.017 / 1.019 / 1.041 |
| Final x, y against double, RMS / largest, in σ | 0.014 / 0.091 | 0.014 / 0.087 |
| Final Cxx relative, RMS | 1.5·10⁻⁴ | 2.3·10⁻⁴ |
| First update z, RMS / largest, in σ | 0.023 / 0.12 | 0.028 / 0.18 |
| χ² increment of accepted updates, RMS / largest | 0.013 / 0.28 | 0.017 / 0.43 |
| Decisions that differ from double, of 258,291 updates | 118 | 113 |

The first two rows come from `build/model/fit_study --events 10000 --require` and the others from `build/model/fixed_study --events 2000`. Rounding to odd costs about half a bit, which shows in the covariance and the χ² increment, and every target is still met with a wide margin. We tried rounding ũ to odd as well: the first update in z went to 0.045 σ RMS and 0.21 σ at most, so ũ keeps half-up rounding. Plain rounding to odd without the sticky test turned the exact zero of P̂\_z0 at the beam spot into one LSB and put C'zz of the first update 2 to 37 % off, so every rounding to odd uses the sticky bit.

### Tests

The datapath is bit-exact with the new model in `make lane-math-check`: 3,916 updates of 196 vertices at full rate with forwarding, 20,000 updates with flipped or random bits, and 40,000 new edge updates, which set one to three and one to eight fields of a real update to an end of their range or to zero. The edge updates found a fault of the testbench itself on their first run (values outside a 5-bit field), not of the datapath.

We planted 20 faults in copies of n4, each forcing one overflow flag, the envelope check or the det check to zero, and ran the same testbench. n5 has the same checks.

| Fault | Caught |
|---|---|
| Envelope check of S1 | yes |
| det R̂ below 2^-6 | yes |
| r̂0, r̂1 | yes, yes |
| R̂00, R̂01·2^(ks/2), S11·2^ks | yes, yes, yes |
| ũ0 | yes |
| M̃xx/2^E (shared pair 12-13) | yes |
| n\_z·Ĉzz/2^E, r̂ᵀ·ũ/2^E (their shared rounding) | yes, yes |
| P̂x1, w\_z | no, no |
| R̂01, S10·2^(ks/2) | no, no |
| K̃x0 (shared pair 12-13), K̃x1 | no, no |
| n\_z | no |
| M̃xz/2^E (shared pair 18-19) | no |
| P̂x·ũ/2^E (shared pair 12-13 in S5) | no |

The fuzzed updates alone caught 6 of the 20, the edge updates 5 more (R̂00, ũ0, n\_z·Ĉzz, r̂ᵀ·ũ and the det check). The 9 that are missed need two or three fields at an end of their range at once, and then another check of the same update overflows as well. A pass that raised a to put cotθ into P̂ unshifted and set the cot products and covariance entries to their ends caught none of P̂x1, w\_z and R̂01, so it is not in the testbench. These checks rest on review, as before.

Every line of tests/ci.d/fixed.txt, model.txt, unpack.txt, output.txt, lanectl.txt and lanetb.txt passed (96 tests, `scripts/run_ci.py` on those six lists) on a copy of the working tree with n5, its model and the regenerated tests/cases/model (and before that with n4), and each planted-fault line among them still caught its fault. The reciprocal table is unchanged, so the committed file still matches the model's. No planted-fault line of the CI lists targets a line of the datapath, so none lost its target.

### Whole lane

`make ooc-lane` on one copy of the working tree, with the lane control of that copy and either datapath, seeds 1 and 2:

| Datapath | LUT4 | CCU2C | TRELLIS_DPR16X4 | FF | lane_clk, seeds 1 / 2 (MHz) | core_clk, seeds 1 / 2 (MHz) |
|---|---|---|---|---|---|---|
| v8 | 13,104 | 1,459 | 161 | 4,490 | 22.35 / 22.79 | 55.22 / 58.18 |
| n4 | 10,209 | 918 | 161 | 4,181 | 21.16 / 21.17 | 57.05 / 57.57 |
| n5 | 11,017 | 945 | 161 | 4,181 | 25.42 / 26.72 | 56.60 / 56.30 |

With n4 the whole lane was 3,977 LUT-equivalents smaller than with v8 (16,344 to 12,367, with 2 per DPR16X4), but its lane_clk was 6 % slower. Its worst path (47.3 ns, seed 1) ran from the result queue's read pointer through the issue and the context state into `state_in`, through the exponent logic and the shifter of a Ĝ entry into an S1 multiplier, and on through the rounding that S5 shares into an operand register. The last part is a false path (the multipliers of S1 feed S5 logic only in other phases), but nextpnr times it. n5 takes the exponent logic off that path: the whole lane is 3,115 LUT-equivalents smaller than with v8 (13,229) and 14 to 17 % faster, and its worst lane_clk path (39.3 ns, seed 1) runs from the result queue's read pointer to an error address of the lane control.

## Not done in this version

- The aim of 6,000 LUT-equivalents and 100 MHz. The operand selects, the seven roundings by E and the S2 shifts are the next candidates, and each needs a change of the schedule rather than of the formats.
- The directed edge updates do not reach every overflow check on its own (table above).
- Rebalancing S3 and S4 around the reciprocal table (see Worst path).

## Post-processing shared by phase, not taken

Beside the new arithmetic above, a second datapath was built that keeps the arithmetic of v8 bit for bit and shares the post-processing the way the multipliers are shared. Each pair of multipliers (2j, 2j+1) got one adder, one shifter with its amount selected by the phase, one rounding and one overflow check, serving the three stages that the pair serves, with the products reassigned so that the sums line up across phases. Negated sums were taken as the complement of the floored sum plus a carry-in, the leading one of det moved to S3, and operands reused by the next stage were held. It was checked in a clone of commit 0863e4c with `make lane-math-check` (3,916 updates and 20,000 fuzzed updates, no mismatch), every line of tests/ci.d/fixed.txt and lanetb.txt, and six faults planted in the new logic, each caught.

| Version | Logic cells, fast script | Logic cells, `make ooc-lane-math` | Fmax, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|
| v8 | 11,972 | 13,156 | 38.64 / 39.63 / 38.24 |
| shared post-processing, bit-exact | 9,764 | 10,705 | 39.56 / 39.56 / 39.62 |
| hat-space operands and shared rounding (taken) | 8,427 | | 48.67 / 49.24 / 47.61 |

It cut 18 % of the logic cells at the same speed (six seeds gave a mean of 39.07 MHz against 38.68), against 30 % and a quarter more speed for the new arithmetic, so it was not taken. Its worst path ran through a unit's bank select, the pair sum and the five-level shared shifter into S2 (25.2 ns on three seeds). Moving more work onto shifters that are idle in a phase joins a long path of one phase to a long tail of another, and the one such move tried set the worst path.

## Operand registers by loading phase, table at the start of S4

The datapath was cut further with the arithmetic of n5 unchanged. Every output bit, the ports, the issue rule, the 26 MULT18X18D and the model are as before. We call the result n6.

- An operand that changes in every stage (A of multipliers 0 to 23, B of 4 to 9 and 17) has one register per loading phase instead of one register behind a select. Each register is cleared in the phases that do not load it, so it reads as zero except in the clock after its load, and the multiplier input is the OR of the registers. On multipliers 0 to 11 the port select of S1 goes into the same LUT. This saved 456 LUT4 for 773 flip-flops.
- The step of y in S6 moved from product 21 to 22 and the step of z to 21. Multipliers 20 and 22 then multiply the output of one shared rounding in S4, S5 and S6 (K̃x0, M̃xx and the step of x on 20, K̃y0, M̃yy and the step of y on 22), so their A registers load in every clock without a select.
- p − a is carried on 3 bits. A larger value fails the envelope check, and a refused update returns its state unchanged, so the shifts of sinφ, cosφ and row 0 of P̂ in S1 lose a level. The shift amount of the renormalization of xz and yz is 4 bits wide, because 9 − sa − sb lies in [0, 11]. The new x and y are summed on 26 bits, because the step is at most 2^22 in magnitude.
- The scaled S11 sum is formed on 22 bits. Its G·P term needs a separate flag when it does not fit 21 bits, because V̂11·2^ks is below 2^17 in magnitude and such a term puts the sum outside 20 bits, which marks the update bad.
- The index of the reciprocal table is ANDed with the phase. Without the gate, Yosys took the mantissa register of S3 into the table as a ROM address and placed the table at the end of S3, behind the det multiplier and the leading-one search. That was the worst path of n5 on seeds 2 and 3 and of seven of the nine runs of the versions in between. With the gate the table sits at the start of S4, as the stage table of doc/numerics.rst describes. A separate index register with a keep attribute did not stop the merge: synthesis kept the register and merged a second copy of it into the table.

| Version | Logic cells, fast mapping | LUT4 / CCU2C / FF, fast mapping | Logic cells, `make ooc-lane-math` | Fmax, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|
| n5 | 8,427 | 6,883 / 772 / 2,957 | 8,845 | 48.67 / 49.24 / 47.61 |
| operands by loading phase | 7,971 | 6,427 / 772 / 3,730 | 8,392 | 47.72 / 49.39 / 50.25 |
| and narrower ranges, 20 and 22 on one unit | 7,766 | 6,250 / 758 / 3,658 | 8,161 | 49.41 / 47.46 / 48.20 |
| and S11 on 22 bits, index register kept | 7,742 | 6,242 / 750 / 3,664 | 8,305 | 49.68 / 46.55 / 47.25 |
| n6: and the table index gated (taken) | 7,748 | 6,248 / 750 / 3,658 | 8,214 | 50.70 / 49.31 / 49.30 |

Logic cells are LUT4 + 2·CCU2C. The fast mapping is `make lane-math-size` and the flattened flow is `make ooc-lane-math`, both with no PFUMX, L6MUX21, DPR16X4 or DP16KD. n6 is 8.1 % smaller in the fast mapping and 7.1 % in the flow, and faster on each seed (mean 49.77 against 48.51 MHz). The versions between n5 and n6 were within the spread of the seeds on speed. The aim of 7,000 logic cells was not reached.

The worst paths of n6 are in S1 and S2:

```
seed 1  19.72 ns  phase_copy[8] -> bank_a (S1 select) -> MULT18X18D -> row sums, shift by p - a -> split_b[0] (P̂ operand of S2)
seed 2  20.28 ns  phase_copy[7] -> bank_a (S1 select) -> MULT18X18D -> row sums, shift by p - a -> split_b[0]
seed 3  20.28 ns  split_b[0] -> MULT18X18D (S2) -> sums and rounding of S2 -> stage2
```

The register count grows by 701 per lane (2,957 to 3,658 in the fast mapping), about 2,800 for four lanes. The design is short of logic cells, and its register total was not checked against the device.

### Checks

- `make lane-math-check` passed on every version in the table: 3,916 updates of 196 vertices at full rate, 20,000 fuzzed updates and 40,000 edge updates, no mismatch.
- Every line of tests/ci.d/fixed.txt and lanetb.txt passed on a copy of the working tree with n6 (43 tests, `scripts/run_ci.py` on those two lists), lint included, and each planted-fault line still caught its fault.
- Three faults were planted in copies of n6 and run through the same testbench. A phase-1 operand register that holds instead of clearing gave 12,297 mismatches among the fuzzed updates, and the S6 operands swapped without the matching step gave 10,227. The S11 flag with its term check removed passed the testbench, like the overflow checks listed as missed above.
- The S11 change is also proved with `sat -prove` in Yosys on the old and the new logic side by side, over every value of the 37-bit product sum, the 18-bit V term and ks/2. The flags agree, and the rounded values agree wherever the flag is clear. The same proof found a counterexample when the term check was removed.
- The range arguments for p − a, the renormalization amount and the width of x and y rest on review and on the testbench.
- `make ooc-lane` was run on copies of the working tree with n5 and with n6 (seeds 1 and 2, table below).

| Datapath in `make ooc-lane` | LUT4 | CCU2C | TRELLIS_DPR16X4 | FF | lane_clk, seeds 1 / 2 (MHz) | core_clk, seeds 1 / 2 (MHz) |
|---|---|---|---|---|---|---|
| n5 | 10,864 | 945 | 161 | 4,181 | 26.10 / 27.28 | 58.94 / 50.13 |
| n6 | 10,281 | 938 | 161 | 4,851 | 28.06 / 28.18 | 58.54 / 58.33 |

The whole lane is 597 LUT-equivalents smaller with n6 (13,076 to 12,479, with 2 per DPR16X4). On both datapaths and both seeds the worst lane_clk path runs from the result queue of the lane control to an error address, not through the datapath.

### Not done

- The aim of 7,000 logic cells. The operand selects left are the S1 port select of multipliers 0 to 11 and the two-way loads of B on 18 to 24, at one LUT per bit each. The roundings by E and the S2 shifts are unchanged.
- The range arguments above were not proved formally, and the testbench still does not reach every overflow check on its own.
- The top-level and TMR testbenches, `fit_study` and the 2,000-event `fixed_study` were not run again (the 50-event study of tests/ci.d/fixed.txt was). The model is unchanged and the datapath is bit-exact with it in the checks above.
