# Receiver lanes that did not lock in one band of phase

In the top-level testbench a lane whose data edge fell 0.07 to 0.11 bit after the forwarded clock's edge was neither locked nor trained 100 µs after power-up (runs/top-tb.md). We reproduced this with a new unit test, `rx_sweep_tb`, which drives 101 lanes of one `rx_io` group with the data lagging the clock by 0.00 to 1.00 bit in steps of 0.01 bit, through the DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF models and a full `rx_lane` per lane. Every lane must be aligned and trained within 60 µs of the group reset release, which is the training share of the specification's relock budget. It must then stay locked for 10 µs with no code error while trained, and sample at least 0.3 bit from the nearest edge of its delayed data. The same checks are repeated after a 1 µs group hold, when training starts from the last good tap.

## Cause

The DELAYF model lost data edges at any delay above one bit. It delayed its input with `always @(A) Z <= #(tap * 25) A`. Verilator runs that intra-assignment delay as a wait inside the always block, so an edge of `A` that arrives before the previous one has come out is never seen. Icarus keeps every edge, as the standard requires. At 560 Mb/s two data edges can be one bit (1786 ps) apart, so every tap from 72 up corrupted the data in the Verilator runs. The primitive testbench showed it at once when asked for a longer delay:

```
tap 71: 2971 bit errors in 8000 bits
FAIL 2971 bit errors at tap 71
tap 80: 3997 bit errors in 8000 bits
```

This shaped the training results in two ways. Training starts at tap 64, and for a lane lagging by 0.07 to 0.12 bit that tap puts the data edge inside the IDDRX2F model's sampling window, so comma lock never comes. After each wait of 1,024 symbols (18 µs) the training moves 8 taps up, to 72, 80 and 88, where the model destroyed the data. In the top run these lanes had reached tap 88 or beyond at 100 µs. Lanes that did lock saw the upper edge of every eye at tap 71, so many were centred off the true eye (0.07 bit of margin at a lag of 0.13 bit).

With the model corrected, a second fault showed. The training measured every tap of the eye one at a time, 40 symbols each, and a full eye is about 67 taps at the assumed 25 ps per tap. That took from 55 µs to over 60 µs. A lane whose first tap failed to lock spent another 18 µs before it started.

## Fix

- `sim/prims/DELAYF.sv` forks one process per edge of `A`, so every edge is delayed on its own and none is lost whatever the tap. The primitive testbench now passes at taps 36, 80 and 110 under both Verilator and Icarus.
- `rtl/rx/rx_train.sv` no longer steps through the eye one tap at a time. From the tap where comma lock came it probes outward 8 taps at a time (`STRIDE`) until a probe shows an error or the tap range ends, and then halves the gap between the last clean tap and the first tap with errors until they are adjacent. The alignment is held throughout, so a probe that jumps over the edge into the next bit shows errors too. The rest of the training is unchanged (the lock wait and its 8-tap retry, the settling symbols, the 32-symbol window, the centre and its check).

The new probe taps, halves and adjacency tests are registered during the measurement window, like the existing tap compares, so the decision one clock after the window still starts from flip-flops.

## Results

The sweep was run on each combination of the old and new sources. After a failed power-up stage the testbench stops, so the group reset stage ran only on the fixed sources.

| Sources | Locked within 60 µs | Slowest lock | Phases with under 0.3 bit of margin | Smallest margin |
|---|---|---|---|---|
| old model, old training | 92 of 101 | 59.5 µs | 46 | 0.07 bit |
| new model, old training | 87 of 101 | 60.0 µs | 5 | 0.11 bit |
| old model, new training | 96 of 101 | 20.8 µs | 46 | 0.07 bit |
| new model, new training, power-up | 101 of 101 | 34.5 µs | 0 | 0.44 bit |
| new model, new training, after a group hold | 101 of 101 | 21.9 µs | 0 | 0.44 bit |

With the old sources the phases 0.00, 0.01, 0.97 and 1.00 were still scanning the eye at 60 µs, and 0.08 to 0.12 were waiting for comma lock at tap 88. With both fixes the lanes lock in 16.5 to 21.7 µs, apart from 0.08 to 0.12 bit at 24.1 to 34.5 µs, which still wait out one lock time-out at tap 64.

```
power-up: 101 of 101 phases locked, slowest after 34.5 us
power-up phase 0.10: locked after 30.6 us, tap  96, margin 0.44 bit, 0 code errors
power-up phase 0.50: locked after 20.0 us, tap  71, margin 0.49 bit, 0 code errors
group reset: 101 of 101 phases locked, slowest after 21.9 us
PASS rx_sweep_tb
```

`rx_lane_tb` still trains to tap 59 in its modelled eye of taps 38 to 81.

The top-level full_load case was rerun once on the working tree with these changes, built under build/rxlock. All lanes and both groups now read up, and the case passes.

```
register at 100.7 us 0x0011 reads 0x00000003
register at 100.7 us 0x0012 reads 0xffffffff
events: 4 required, 4 passed, 0 failed, 19 optional seen, 0 optional lost, 0 timed out, 0 trailers after a newer event's
PASS full_load: 0 failures
```

The planted twin (`rx_sweep_planted`) holds every DELAYF MOVE input low while training runs as normal. It fails with 75 errors, with six phases near 0.00 and 1.00 never locked and the rest centred with too little margin or none.

One receiver lane was synthesized and placed out of context as in runs/rx-lane-ooc.md, seed 1 only.

| | Old training | New training |
|---|---|---|
| `rx_train` LUT4 | 191 | 240 |
| `rx_train` flip-flops | 94 | 124 |
| `rx_clk` Fmax, seed 1 | 181.4 MHz | 172.9 MHz |

The worst `rx_clk` path is now in the training, from the tap through the ±1 adder to the registered bound compare (5.78 ns). It meets 140 MHz but misses the 187 MHz constraint, which the old sources also missed.

## Not run or not covered

- The sweep takes about 2 minutes, and its planted twin about 2 minutes more.
- The 25 ps tap and 128-tap range of the DELAYF model are still assumptions. We found no ECP5 document in our search that states them, so the model was not changed there. A smaller tap would widen the eye in taps and lengthen training.
- The sweep drives an exact 280 MHz clock with no jitter and a stream with a comma at least every 31 symbols. The top-level stream has commas only between frames, so the lock wait there can be longer.
- The core-side lane status keeps its last value while the group is in reset. The sweep therefore times lock from the `rx_clk` side, and a register read during a group hold can still show the lane locked.
- Only the power-up stage was run on the three older combinations.
- No other top-level case was rerun, and runs/top-tb.md still gives the results from before.

## After the size cut

The training was made smaller (runs/rx-lane-ooc.md). It makes the same decisions, but records each verdict first and picks the next probe two clocks later, so every probe takes two more clocks. The sweep was run again on the new sources.

| Sources | Locked within 60 µs | Slowest lock | Mean lock | Smallest margin |
|---|---|---|---|---|
| before, power-up | 101 of 101 | 34.5 µs | 20.6 µs | 0.44 bit |
| after, power-up | 101 of 101 | 34.6 µs | 21.0 µs | 0.44 bit |
| before, after a group hold | 101 of 101 | 21.9 µs | 20.6 µs | 0.44 bit |
| after, after a group hold | 101 of 101 | 22.1 µs | 20.4 µs | 0.44 bit |

The phases 0.10 and 0.11 bit now lock after 34.6 µs instead of 30.5 and 24.1 µs, like their neighbours 0.08 to 0.12 that wait out one lock time-out at tap 64. The probes fall on slightly different stretches of the random stream, and the chosen taps are the same apart from one phase that moved by one tap. `rx_lane_tb` still trains to tap 59. The planted twin still fails.

## After the second size cut

The second size cut (runs/rx-lane-ooc.md) changed the training again. Its probe steps come from one 4-bit step on the top bits of the tap, and the neighbour test is registered in a second SPLIT clock, so every probe takes one more clock. It should make the same decisions. The sweep was run on the previous sources and on the new ones.

| Sources | Locked within 60 µs | Slowest lock | Mean lock | Smallest margin |
|---|---|---|---|---|
| before, power-up | 101 of 101 | 34.6 µs | 21.0 µs | 0.44 bit |
| after, power-up | 101 of 101 | 33.9 µs | 20.9 µs | 0.44 bit |
| before, after a group hold | 101 of 101 | 22.1 µs | 20.4 µs | 0.44 bit |
| after, after a group hold | 101 of 101 | 22.1 µs | 20.6 µs | 0.44 bit |

Every one of the 202 lock results chose the same tap as before. The lock times moved by up to 0.7 µs, because the probes fall on other stretches of the random stream, except at phase 0.08, which now locks after 23.3 µs instead of 34.5 µs at power-up. `rx_lane_tb` still trains to tap 59. The planted twin still fails with 75 errors after power-up.
