# Schedule latency

We ran the cycle-level schedule model on 10,000 events per run, at full load and at 288 updates per event, with the 6-clock recursion and with 7 and 8 clocks. The model and its settings are described in doc/schedule.rst, and the runs were made on the sources of commit 25d014f. The lane settings follow doc/lane.rst (queue crossing, first issue after OPEN, 16-word result queues read one result per core clock, binding by max(S, 2·M), OPEN stalling the binder). The generated loads use the model's generator (seed 1), seeding and double-precision fit. The synthetic 288-update load has uneven vertices of up to 48 candidates, which the generator does not produce.

```
make build/model/schedule_main
build/model/schedule_main --events 10000 --source generator --load full --recursion 6
build/model/schedule_main --events 10000 --source generator --load shared --recursion 6
build/model/schedule_main --events 10000 --source synthetic --load full --recursion 6
build/model/schedule_main --events 10000 --source synthetic --load shared --recursion 6
```

The same commands were run with `--recursion 7`, `--recursion 8` and `--sum-work`. Each run takes about 3 s.

## Result

Every event of every run left within 10 µs. At full load with the 6-clock recursion no event timed out.

```
generated load full, seed 1, recursion 6 lane clocks, peak search 48 core clocks, deadline 9.00 us
events 9984 after 16 warm-up, mean 129.2 updates, mean largest vertex 42.5, mean 0.01 deferred entries, most words 142
latency us: mean 6.180  p99 6.650  p99.9 7.061  max 7.286
timed out 0 (0.000 %), over the limit 0
lane issue slots used: 47.0 % 45.0 % 33.9 % 35.6 %
issue slots lost to a full result queue: 0 0 0 0
event slots held at most 4, output queue at most 88 words, lane time-outs 0, discarded results 0
```

| Load | Recursion | Mean (µs) | 99.9 % (µs) | Max (µs) | Timed out |
|---|---|---|---|---|---|
| generated, full | 6 | 6.18 | 7.06 | 7.29 | 0 |
| generated, full | 7 | 7.82 | 9.10 | 9.38 | 0 |
| generated, full | 8 | 7.83 | 9.08 | 9.38 | 0 |
| generated, 288 updates | 6 | 7.94 | 9.42 | 9.42 | 0 |
| generated, 288 updates | 7 | 9.40 | 9.44 | 9.46 | 100 % |
| generated, 288 updates | 8 | 9.41 | 9.47 | 9.48 | 100 % |
| synthetic, full | 6 | 6.75 | 7.53 | 7.79 | 0 |
| synthetic, full | 7 | 8.29 | 9.42 | 9.70 | 1.14 % |
| synthetic, full | 8 | 8.30 | 9.41 | 9.70 | 1.28 % |
| synthetic, 288 updates | 6 | 7.88 | 9.47 | 9.54 | 1.01 % |
| synthetic, 288 updates | 7 | 9.25 | 9.60 | 9.64 | 100 % |
| synthetic, 288 updates | 8 | 9.25 | 9.58 | 9.62 | 100 % |

The 6-clock recursion is needed for the requirement. With 7 or 8 clocks each update of a vertex takes three issue slots, the synthetic full load times out in 1.1 to 1.3 % of events against the specification's 0.5 %, and every 288-update event is aborted at 9.0 µs.

## OPEN order

The first version of the dispatcher opened an event's vertices in index order. On the synthetic 288-update load most events then timed out, although the lanes were about 90 % busy in every case, so the cause was balance and not capacity. Contexts stayed bound for long, and the next event waited for free ones and then shared lanes with the previous event's largest fits (up to 2.1 µs to its first issue). We now open the largest vertex first, so that least-remaining-work binding spreads the large fits over the lanes.

| Dispatcher (synthetic, 288 updates) | Mean (µs) | Max (µs) | Timed out |
|---|---|---|---|
| index order | 9.07 | 9.65 | 79.3 % |
| index order, bound vertices go ahead of a waiting OPEN | 9.20 | 9.67 | 88.3 % |
| largest first | 7.88 | 9.54 | 1.0 % |
| largest first, bound vertices go ahead of a waiting OPEN | 7.96 | 9.61 | 7.1 % |
| largest first, lane work as the plain sum | 7.69 | 8.62 | 0 |

The generated full load did not change (7.29 µs in every case). The core's dispatcher must open the largest vertex first when it is written.

## Lane work

The remaining 1.0 % comes from the binder's measure of lane work, max(S, 2·M). It steers a new vertex away from a lane holding one large fit, although that lane's every second slot is free, and onto lanes where it shares slots with older fits. The lanes were then used unevenly (96.9, 95.8, 86.8 and 80.4 % of slots). With the plain sum S the four lanes were used evenly at 90 %:

```
synthetic load shared, seed 1, recursion 6 lane clocks, peak search 48 core clocks, deadline 9.00 us
latency us: mean 7.688  p99 8.236  p99.9 8.454  max 8.621
timed out 0 (0.000 %), over the limit 0
lane issue slots used: 90.3 % 90.0 % 89.9 % 89.8 %
```

| Binder lane work | Generated 288, max (µs) | Synthetic 288, max (µs) | Synthetic 288, timed out |
|---|---|---|---|
| max(S, 2·M), as doc/lane.rst | 9.42 | 9.54 | 1.01 % |
| S | 7.63 | 8.62 | 0 |

We recommend the plain sum for the binder. The change is in the lane control's documents and RTL, not in the model's default, which follows doc/lane.rst.

## Checks

The CI list tests/ci.d/schedule.txt runs the unit tests and three 10,000-event runs with `--check`, which fails on any event past 10 µs, on a full-load time-out rate above 0.5 %, on more than 6 event slots held and on any lane context time-out. All four passed in 23 s, most of it the first build of the model library. Each check was seen to fail on a planted input:

| Check | Planted input | Result |
|---|---|---|
| 48 updates in 288 lane clocks | `test_schedule --recursion 7` | failed, 429 lane clocks |
| two vertices share a lane at full rate | `test_schedule --recursion 7` | failed, each vertex every 9 clocks |
| largest vertex opened first | `open_largest_first` default edited to false | failed |
| flagged trailer within 10 µs | `test_schedule --deadline-ns 9700` | failed, worst 10.27 µs |
| flagged trailer within one packet of its deadline | formatter edited to send an expired event's ready packets before its trailer | failed, 0.81 µs after the deadline |
| `--check`, 10 µs limit | `--source synthetic --load shared --peak-search 256 --deadline-ns 9950` | failed, 4,743 events past 10 µs |
| `--check`, time-out rate | `--peak-search 400` at full load | failed, 62 % timed out |

Both edits were reverted after the run, and the unit tests pass again.

## Not checked

- The front end is not written yet, so the peak search, the assignment rate and the unpack and smoother latencies are assumed values (doc/schedule.rst, Settings).
- Group loss, late and incomplete groups, CRC drops and resets are not modelled.
- The binder's work port is 98.9 % busy at 288 updates, and a slower port was not tried.
- Only seed 1 was run for each load.
