# Update-lane datapath, out-of-context timing

`lane_math` was synthesized and placed on its own, with the commands below (also `make ooc-lane-math`), on three seeds side by side. The datapath is bit-exact with the model (`make lane-math-check`, 3,916 updates of 196 vertices at full rate with forwarding, and 20,000 updates with flipped or random input bits, no mismatch) in every version listed here.

```
yosys -p "read_slang rtl/lane/lane_fmt_pkg.sv rtl/lane/lane_recip_table.sv rtl/lane/lane_math.sv --top lane_math; synth_ecp5 -top lane_math -json build/ooc/lane_math.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed N --json build/ooc/lane_math.json --freq 100
```

## Result

The lane does not close. The version in the repository routes at 32.3 to 32.9 MHz on three seeds against the 75 MHz lane clock, so the 6-clock recursion is more than twice too slow. A lane takes 26 MULT18X18D, as planned, no block RAM, 10,079 LUT4 and 1,324 carry cells (about 12,700 LUT-equivalents) and 3,075 registers. Four lanes would need about 51,000 LUT-equivalents, against 17,600 in the requirements' estimate for the lanes and 83,640 on the device.

| Version | LUT4 | CCU2C | FF | MULT18X18D | Fmax, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|
| 64-bit intermediates | 10,737 | 3,640 | 2,933 | 26 | 22.2 placer estimate, not routed |
| each intermediate at its own width, rounding on a 19-bit carry | 10,228 | 1,477 | 2,930 | 26 | 26.6 / no result / 27.9 |
| position saturates instead of refusing, cut·m moved to S5, one-hot phase | 9,969 | 1,475 | 2,934 | 26 | stopped / stopped / 29.7 |
| AND-OR operand select, position update as one adder | 10,198 | 1,324 | 2,934 | 26 | 28.4 / 30.0 / 30.1 |
| operands of S2 to S6 registered a clock ahead | 10,137 | 1,321 | 3,075 | 26 | 33.5 / 30.6 / 32.9 |
| outputs held between results (the version in the repository) | 10,079 | 1,324 | 3,075 | 26 | 32.5 / 32.3 / 32.9 |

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

`make ooc-lane` runs the same flow on `update_lane` (queues, issue, datapath and results with both clocks). LUT mapping did not finish. ABC9 ran for more than 35 minutes on the flattened lane, and again for 34 minutes with `synth_ecp5 -noflatten` (which still left one module of 73,093 AND gates). Both runs were stopped, and the target keeps the plain flow. Before mapping the lane held:

```
    6,067 TRELLIS_FF
       14 DP16KD
       26 MULT18X18D
       59 TRELLIS_DPR16X4
    1,544 CCU2C
```

So the control around the datapath adds about 3,000 registers, and the lane takes 14 block RAMs, 56 for four lanes against the requirements' 24. No Fmax was obtained for the whole lane.

## Not done

- The last two routes above.
- Mapped and routed figures of the whole lane.
- A timing report per stage. nextpnr reports only the worst path, so the other stages were judged from that path and the logic they hold.
